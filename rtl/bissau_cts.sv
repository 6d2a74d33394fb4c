module bissau_cts (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // links
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [19:0] rx_data0,
  output logic        rx_sync_n0,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [19:0] rx_data1,
  output logic        rx_sync_n1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [19:0] rx_data2,
  output logic        rx_sync_n2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [19:0] rx_data3,
  output logic        rx_sync_n3,
  input  logic        rx_clk4,
  input  logic        rx_rst_n4,
  input  logic [19:0] rx_data4,
  output logic        rx_sync_n4,
  input  logic        rx_clk5,
  input  logic        rx_rst_n5,
  input  logic [19:0] rx_data5,
  output logic        rx_sync_n5,
  input  logic        rx_clk6,
  input  logic        rx_rst_n6,
  input  logic [19:0] rx_data6,
  output logic        rx_sync_n6,
  input  logic        rx_clk7,
  input  logic        rx_rst_n7,
  input  logic [19:0] rx_data7,
  output logic        rx_sync_n7,
  input  logic         sysref,

  // register bus
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // sequencer
  input  logic         seq_phase,
  input  logic         seq_blank,

  // readout
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,

  // continuum detector pass-through
  input  logic [127:0] cd_in_data,
  input  logic         cd_in_valid,
  output logic [127:0] cd_out_data,
  output logic         cd_out_valid
);

  // body to follow

endmodule
