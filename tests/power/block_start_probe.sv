// Bound into every cts_lane_control of the design by scripts/power_window.sh.
// It prints the time of the first rising edge of the lane's running flag, that
// is, the core clock edge at which the lane takes its first bc_block and starts
// its first block. The power check's window opens when every lane has started.
module block_start_probe (
  input logic clk,
  input logic running
);
  bit seen = 1'b0;
  always @(posedge running) begin
    if (!seen) begin
      seen = 1'b1;
      $display("POWER_WINDOW first_block_start %m %0.3f ns", $realtime);
    end
  end
endmodule

bind cts_lane_control block_start_probe u_block_start_probe (.clk(clk), .running(running));
