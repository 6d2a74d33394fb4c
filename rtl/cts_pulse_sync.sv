module cts_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_seen;

  // source toggle
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= !src_toggle;
    end
  end

  cts_sync u_toggle_sync (
    .clk(dst_clk),
    .d  (src_toggle),
    .q  (dst_toggle)
  );

  // every edge of the toggle is one pulse. A source reset with the toggle
  // set also gives one pulse, which the user must mask.
  always_ff @(posedge dst_clk) begin
    dst_seen <= dst_toggle;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= dst_toggle ^ dst_seen;
    end
  end

endmodule
