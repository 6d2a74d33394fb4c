module cts_lane (
  // clocks, reset and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // link
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data,
  output logic        rx_sync_n,

  // broadcast
  input  logic [31:0] bc_chirp,
  input  logic [31:0] bc_spec,
  input  logic        bc_block,
  input  logic        bc_release,
  input  logic        bc_link,

  // configuration
  input  logic        cfg_enable,
  input  logic        cfg_descramble,

  // powers
  output logic        pw_valid,
  output logic [7:0]  pw_channel,
  output logic [23:0] pw_data,

  // status
  output logic        st_link_up,
  output logic        st_running,
  output logic        st_eb_error,
  output logic        st_code_error
);

  // body to follow

endmodule
