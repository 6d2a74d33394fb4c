module cts_sp_ram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  cts_clock_gate u_gate (
    .clk_in     (clk),
    .enable     (en),
    .test_enable(test_enable),
    .clk_out    (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk    (ram_clk),
    .ce_in  (en),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
