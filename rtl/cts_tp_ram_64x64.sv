module cts_tp_ram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [63:0] wr_data
);

  // each port's clock runs only when it is enabled
  logic rd_clk;
  logic wr_clk;

  cts_clock_gate u_rd_gate (
    .clk_in     (clk),
    .enable     (rd_en),
    .test_enable(test_enable),
    .clk_out    (rd_clk)
  );

  cts_clock_gate u_wr_gate (
    .clk_in     (clk),
    .enable     (wr_en),
    .test_enable(test_enable),
    .clk_out    (wr_clk)
  );

  fakeregfile_64x64 u_ram (
    .rclk     (rd_clk),
    .ren_in   (rd_en),
    .raddr_in (rd_addr),
    .rdata_out(rd_data),
    .wclk     (wr_clk),
    .wen_in   (wr_en),
    .waddr_in (wr_addr),
    .wmask_in (wr_mask),
    .wdata_in (wr_data)
  );

endmodule
