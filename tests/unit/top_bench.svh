  // shared set-up of the top-level benches: clocks, ports and lane numbers

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [19:0]  rx_data [0:7];
  logic [7:0]   rx_sync_n;
  logic         sysref = 1'b0;
  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         seq_phase = 1'b0;
  logic         seq_blank = 1'b0;
  logic [63:0]  ro_data;
  logic         ro_valid;
  logic         ro_last;
  logic         ro_ready = 1'b1;
  logic [127:0] cd_in_data = '0;
  logic         cd_in_valid = 1'b0;
  logic [127:0] cd_out_data;
  logic         cd_out_valid;

  int passed = 0;
  int failed = 0;
  longint now = 0;

  // core_clk at +period_ns and axi_clk at twice its period, rising edges together
  real period_ns;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "%m: no +period_ns");
    end
    $display("core period %0.6f ns, axi period %0.6f ns", period_ns, 2.0 * period_ns);
    next_edge = 0.0;
    forever begin
      next_edge += period_ns / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        axi_clk = ~axi_clk;
      end
    end
  end

  always @(posedge core_clk) begin
    now <= now + 1;
  end

  initial begin
    for (int n = 0; n < 8; n++) begin
      rx_data[n] = 20'(n);
    end
  end

  bissau_cts dut (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_clk0      (1'b0),
    .rx_rst_n0    (1'b1),
    .rx_data0     (rx_data[0]),
    .rx_sync_n0   (rx_sync_n[0]),
    .rx_clk1      (1'b0),
    .rx_rst_n1    (1'b1),
    .rx_data1     (rx_data[1]),
    .rx_sync_n1   (rx_sync_n[1]),
    .rx_clk2      (1'b0),
    .rx_rst_n2    (1'b1),
    .rx_data2     (rx_data[2]),
    .rx_sync_n2   (rx_sync_n[2]),
    .rx_clk3      (1'b0),
    .rx_rst_n3    (1'b1),
    .rx_data3     (rx_data[3]),
    .rx_sync_n3   (rx_sync_n[3]),
    .rx_clk4      (1'b0),
    .rx_rst_n4    (1'b1),
    .rx_data4     (rx_data[4]),
    .rx_sync_n4   (rx_sync_n[4]),
    .rx_clk5      (1'b0),
    .rx_rst_n5    (1'b1),
    .rx_data5     (rx_data[5]),
    .rx_sync_n5   (rx_sync_n[5]),
    .rx_clk6      (1'b0),
    .rx_rst_n6    (1'b1),
    .rx_data6     (rx_data[6]),
    .rx_sync_n6   (rx_sync_n[6]),
    .rx_clk7      (1'b0),
    .rx_rst_n7    (1'b1),
    .rx_data7     (rx_data[7]),
    .rx_sync_n7   (rx_sync_n[7]),
    .sysref       (sysref),
    .s_axi_awaddr (awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_araddr (araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .seq_phase    (seq_phase),
    .seq_blank    (seq_blank),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .ro_last      (ro_last),
    .ro_ready     (ro_ready),
    .cd_in_data   (cd_in_data),
    .cd_in_valid  (cd_in_valid),
    .cd_out_data  (cd_out_data),
    .cd_out_valid (cd_out_valid)
  );

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);
  endtask

  // SYSREF high for four cycles from the cycle numbered by the return value
  task automatic pulse_sysref(output longint first_cycle);
    @(negedge core_clk);
    sysref = 1'b1;
    first_cycle = now;
    repeat (4) @(negedge core_clk);
    sysref = 1'b0;
  endtask

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      bitrev9[i] = value[8 - i];
    end
  endfunction

  `include "top_axi_tasks.svh"
