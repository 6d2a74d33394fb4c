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

  // reset, registered at the boundary like every other core input
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input registers
  logic [31:0] bc_chirp_q;
  logic [31:0] bc_spec_q;
  logic        bc_block_q;
  logic        bc_release_q;
  logic        bc_link_q;
  logic        cfg_enable_q;
  logic        cfg_descramble_q;

  always_ff @(posedge core_clk) begin
    bc_chirp_q <= bc_chirp;
    bc_spec_q <= bc_spec;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_block_q <= 1'b0;
      bc_release_q <= 1'b0;
      bc_link_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_descramble_q <= 1'b0;
    end else begin
      bc_block_q <= bc_block;
      bc_release_q <= bc_release;
      bc_link_q <= bc_link;
      cfg_enable_q <= cfg_enable;
      cfg_descramble_q <= cfg_descramble;
    end
  end

  // link clock
  logic rx_clk_root;

  cts_clock_mux u_rx_clock_mux (
    .clk_func   (rx_clk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (rx_clk_root)
  );

  // link
  logic       link_sync_n;
  logic       sample_valid;
  logic [7:0] sample_re;
  logic [7:0] sample_im;
  logic       link_running;
  logic       link_up;
  logic       eb_error;
  logic       code_error;

  cts_lane_link u_link (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .rx_clk        (rx_clk_root),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .cfg_enable    (cfg_enable_q),
    .cfg_descramble(cfg_descramble_q),
    .bc_link       (bc_link_q),
    .bc_release    (bc_release_q),
    .rx_sync_n     (link_sync_n),
    .sample_valid  (sample_valid),
    .sample_re     (sample_re),
    .sample_im     (sample_im),
    .running       (link_running),
    .link_up       (link_up),
    .eb_error      (eb_error),
    .code_error    (code_error)
  );

  // datapath
  logic        pw_valid_d;
  logic [7:0]  pw_channel_d;
  logic [23:0] pw_data_d;

  cts_lane_datapath u_datapath (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .bc_block    (bc_block_q),
    .bc_chirp    (bc_chirp_q),
    .bc_spec     (bc_spec_q),
    .sample_valid(sample_valid),
    .sample_re   (sample_re),
    .sample_im   (sample_im),
    .link_up     (link_up),
    .eb_error    (eb_error),
    .pw_valid    (pw_valid_d),
    .pw_channel  (pw_channel_d),
    .pw_data     (pw_data_d)
  );

  // output registers
  always_ff @(posedge core_clk) begin
    pw_channel <= pw_channel_d;
    pw_data <= pw_data_d;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rx_sync_n <= 1'b0;
      pw_valid <= 1'b0;
      st_link_up <= 1'b0;
      st_running <= 1'b0;
      st_eb_error <= 1'b0;
      st_code_error <= 1'b0;
    end else begin
      rx_sync_n <= link_sync_n;
      pw_valid <= pw_valid_d;
      st_link_up <= link_up;
      st_running <= link_running;
      st_eb_error <= eb_error;
      st_code_error <= code_error;
    end
  end

  // the scan chains are stitched in the netlist
  assign scan_out = 2'b00;

endmodule
