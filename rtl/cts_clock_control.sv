module cts_clock_control (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  output logic core_clock,
  output logic axi_clock,
  output logic core_reset_n,
  output logic axi_reset_n
);

  // test clock muxes
  cts_clock_mux u_core_mux (
    .clk_func   (core_clk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (core_clock)
  );

  cts_clock_mux u_axi_mux (
    .clk_func   (axi_clk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (axi_clock)
  );

  // reset synchronizers
  cts_reset_sync u_core_reset (
    .clk        (core_clock),
    .rst_async_n(core_rst_n),
    .rst_n      (core_reset_n)
  );

  cts_reset_sync u_axi_reset (
    .clk        (axi_clock),
    .rst_async_n(axi_rst_n),
    .rst_n      (axi_reset_n)
  );

endmodule
