`timescale 1ns/1ps

// Lines are printed at a core_clk rising edge once reset has been seen
// released, and only when a value differs from the line before, so two runs
// match edge by edge exactly when their TRACE lines match.
module top_output_probe (
  input logic          core_clk,
  input logic          core_rst_n,
  input logic [15:0]   scan_out,
  input logic [7:0]    rx_sync_n,
  input logic          s_axi_awready,
  input logic          s_axi_wready,
  input logic [1:0]    s_axi_bresp,
  input logic          s_axi_bvalid,
  input logic          s_axi_arready,
  input logic [31:0]   s_axi_rdata,
  input logic [1:0]    s_axi_rresp,
  input logic          s_axi_rvalid,
  input logic [63:0]   ro_data,
  input logic          ro_valid,
  input logic          ro_last,
  input logic [127:0]  cd_out_data,
  input logic          cd_out_valid
);
  bit    released = 1'b0;
  bit    printed = 1'b0;
  string previous;
  string values;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      released = 1'b1;
    end
    if (released) begin
      values = $sformatf("scan_out=%h rx_sync_n=%h s_axi_awready=%h s_axi_wready=%h s_axi_bresp=%h s_axi_bvalid=%h s_axi_arready=%h s_axi_rdata=%h s_axi_rresp=%h s_axi_rvalid=%h ro_data=%h ro_valid=%h ro_last=%h cd_out_data=%h cd_out_valid=%h",
                         scan_out, rx_sync_n, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                         s_axi_rdata, s_axi_rresp, s_axi_rvalid, ro_data, ro_valid, ro_last, cd_out_data, cd_out_valid);
      if (!printed || values != previous) begin
        $display("TRACE %0.3f %m %s", $realtime, values);
        previous = values;
        printed = 1'b1;
      end
    end
  end
endmodule

module lane_output_probe (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [1:0]  scan_out,
  input logic        rx_sync_n,
  input logic        pw_valid,
  input logic [7:0]  pw_channel,
  input logic [23:0] pw_data,
  input logic        st_link_up,
  input logic        st_running,
  input logic        st_eb_error,
  input logic        st_code_error
);
  bit    released = 1'b0;
  bit    printed = 1'b0;
  string previous;
  string values;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      released = 1'b1;
    end
    if (released) begin
      values = $sformatf("scan_out=%h rx_sync_n=%h pw_valid=%h pw_channel=%h pw_data=%h st_link_up=%h st_running=%h st_eb_error=%h st_code_error=%h",
                         scan_out, rx_sync_n, pw_valid, pw_channel, pw_data, st_link_up, st_running, st_eb_error, st_code_error);
      if (!printed || values != previous) begin
        $display("TRACE %0.3f %m %s", $realtime, values);
        previous = values;
        printed = 1'b1;
      end
    end
  end
endmodule

bind bissau_cts top_output_probe u_output_trace (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .scan_out      (scan_out),
  .rx_sync_n     ({rx_sync_n7, rx_sync_n6, rx_sync_n5, rx_sync_n4, rx_sync_n3, rx_sync_n2, rx_sync_n1, rx_sync_n0}),
  .s_axi_awready (s_axi_awready),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .s_axi_rvalid  (s_axi_rvalid),
  .ro_data       (ro_data),
  .ro_valid      (ro_valid),
  .ro_last       (ro_last),
  .cd_out_data   (cd_out_data),
  .cd_out_valid  (cd_out_valid)
);

bind cts_lane lane_output_probe u_output_trace (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .scan_out      (scan_out),
  .rx_sync_n     (rx_sync_n),
  .pw_valid      (pw_valid),
  .pw_channel    (pw_channel),
  .pw_data       (pw_data),
  .st_link_up    (st_link_up),
  .st_running    (st_running),
  .st_eb_error   (st_eb_error),
  .st_code_error (st_code_error)
);
