// Stand-in for cts_lane in the top's unit tests. It follows the lane's pin
// timing and gives powers that name their lane, block and channel. Test
// controls ride on rx_data: bits 2:0 lane number, bit 8 no powers, bit 10
// elastic buffer error, bit 11 receiver error.
module cts_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data,
  output logic        rx_sync_n,
  input  logic [31:0] bc_chirp,
  input  logic [31:0] bc_spec,
  input  logic        bc_block,
  input  logic        bc_release,
  input  logic        bc_link,
  input  logic        cfg_enable,
  input  logic        cfg_descramble,
  output logic        pw_valid,
  output logic [7:0]  pw_channel,
  output logic [23:0] pw_data,
  output logic        st_link_up,
  output logic        st_running,
  output logic        st_eb_error,
  output logic        st_code_error
);

  localparam int L = cts_pkg::POWER_LATENCY;

  logic [9:0]  count;
  logic [9:0]  current;
  logic        started;
  logic [15:0] block;
  logic [15:0] current_block;
  logic [1:0]  errors_before;
  logic [10:0] offset;
  logic [7:0]  index;

  // observations for the testbench
  logic [31:0] chirp_seen [0:1023];
  logic [31:0] spec_seen [0:1023];
  int          blocks_total;
  int          releases_total;
  int          releases_misplaced;
  int          blocks_off_release;

  assign scan_out = 2'b00;

  assign current = bc_block ? 10'd0 : count;
  assign current_block = bc_block ? (started ? block + 16'd1 : 16'd0) : block;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= 10'd0;
      started <= 1'b0;
      block <= 16'd0;
      blocks_total <= 0;
      releases_total <= 0;
      releases_misplaced <= 0;
      blocks_off_release <= 0;
    end else begin
      count <= current + 10'd1;
      block <= current_block;
      if (bc_block) begin
        started <= 1'b1;
        blocks_total <= blocks_total + 1;
        if (!bc_release) begin
          blocks_off_release <= blocks_off_release + 1;
        end
      end
      if (bc_release) begin
        releases_total <= releases_total + 1;
        if (started && current[6:0] != 7'd0) begin
          releases_misplaced <= releases_misplaced + 1;
        end
      end
      if (started || bc_block) begin
        chirp_seen[current] <= bc_chirp;
        spec_seen[current] <= bc_spec;
      end
    end
  end

  // powers at cycles L+1, L+3, ..., L+511 from block 4
  assign offset = {1'b0, current} - 11'(L + 1);
  assign index = offset[8:1];
  assign pw_valid = started & cfg_enable & ~rx_data[8] & (block >= 16'd4) & ~offset[10] & ~offset[9] & ~offset[0] & ~bc_block;
  assign pw_channel = index ^ 8'hA5;
  assign pw_data = {rx_data[2:0], block[12:0], pw_channel};

  // link and status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_sync_n <= 1'b0;
      st_link_up <= 1'b0;
      st_running <= 1'b0;
      st_eb_error <= 1'b0;
      st_code_error <= 1'b0;
      errors_before <= 2'b00;
    end else begin
      rx_sync_n <= ~(bc_link & cfg_enable);
      st_link_up <= bc_link & cfg_enable;
      st_running <= started & cfg_enable;
      errors_before <= rx_data[11:10];
      st_eb_error <= rx_data[10] & ~errors_before[0];
      st_code_error <= rx_data[11] & ~errors_before[1];
    end
  end

endmodule
