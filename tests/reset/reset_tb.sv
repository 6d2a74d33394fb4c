`timescale 1ps/1fs

module reset_tb;

  // first rx_clk edge of each lane, in rx periods
  localparam real RX_PHASE [8] = '{0.0300, 0.1560, 0.2789, 0.4017, 0.5316, 0.6558, 0.7836, 0.9062};

  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES = 8;

  // outputs must show the reset this many cycles after it is asserted:
  // two synchronizer flops, the register behind them and the lane boundary
  localparam int RESET_DELAY_CYCLES = 8;

  localparam int SETTLE_CYCLES = 20;
  localparam int WINDOW_CYCLES = 12000;

  // SYSREF every eight multiframes, first edge well after the resets
  localparam int SYSREF_FIRST = 100;
  localparam int SYSREF_PERIOD = 1024;
  localparam int SYSREF_WIDTH = 8;

  // the start waits for the 256-cycle integrator clear after reset
  localparam int START_CYCLE = 400;

  // K28.5 of negative then positive disparity, a in bit 0
  localparam logic [19:0] COMMA_PAIR = 20'ha0d7c;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '0;
  logic [19:0]  rx_data [8];
  logic [7:0]   rx_sync_n;
  logic         sysref = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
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

  // clocks, in ps from +period_ns
  realtime core_period;
  realtime rx_period;
  bit      clocks_on = 1'b0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "reset_tb: no +period_ns");
    end
    core_period = 1000.0 * period_ns;
    rx_period = 4.0 * core_period;
    $display("core period %0.3f ps, axi %0.3f ps, rx %0.3f ps", core_period, 2.0 * core_period, rx_period);
    clocks_on = 1'b1;
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // axi_clk rises with every second core_clk rising edge
  initial begin
    wait (clocks_on);
    #(core_period / 2.0);
    forever begin
      axi_clk = ~axi_clk;
      #(core_period);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx
    initial begin
      wait (clocks_on);
      #(RX_PHASE[lane] * rx_period);
      forever begin
        rx_clk[lane] = ~rx_clk[lane];
        #(rx_period / 2.0);
      end
    end

    // idle commas, with the character boundary at a different bit in each lane
    assign rx_data[lane] = 20'({COMMA_PAIR, COMMA_PAIR} >> lane);
  end

  // cycle counts
  int         core_cycle = 0;
  int         axi_cycle = 0;
  logic [7:0] rx_reset_done;
  int         release_cycle = -1;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_count
    int rx_cycle = 0;

    always @(posedge rx_clk[lane]) begin
      rx_cycle <= rx_cycle + 1;
    end

    assign rx_reset_done[lane] = rx_cycle >= RX_RESET_CYCLES;
  end

  // continuum detector traffic
  always @(posedge core_clk) begin
    cd_in_valid <= core_cycle[3:0] == 4'd0;
    cd_in_data <= {4{core_cycle}};
  end

  always @(posedge core_clk) begin
    if (release_cycle >= 0 && core_cycle >= release_cycle + SYSREF_FIRST) begin
      sysref <= (core_cycle - release_cycle - SYSREF_FIRST) % SYSREF_PERIOD < SYSREF_WIDTH;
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
    .rx_clk0      (rx_clk[0]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_data0     (rx_data[0]),
    .rx_sync_n0   (rx_sync_n[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_data1     (rx_data[1]),
    .rx_sync_n1   (rx_sync_n[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_data2     (rx_data[2]),
    .rx_sync_n2   (rx_sync_n[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data3     (rx_data[3]),
    .rx_sync_n3   (rx_sync_n[3]),
    .rx_clk4      (rx_clk[4]),
    .rx_rst_n4    (rx_rst_n[4]),
    .rx_data4     (rx_data[4]),
    .rx_sync_n4   (rx_sync_n[4]),
    .rx_clk5      (rx_clk[5]),
    .rx_rst_n5    (rx_rst_n[5]),
    .rx_data5     (rx_data[5]),
    .rx_sync_n5   (rx_sync_n[5]),
    .rx_clk6      (rx_clk[6]),
    .rx_rst_n6    (rx_rst_n[6]),
    .rx_data6     (rx_data[6]),
    .rx_sync_n6   (rx_sync_n[6]),
    .rx_clk7      (rx_clk[7]),
    .rx_rst_n7    (rx_rst_n[7]),
    .rx_data7     (rx_data[7]),
    .rx_sync_n7   (rx_sync_n[7]),
    .sysref       (sysref),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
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

  // check bookkeeping
  string  check_names [$];
  int     samples [string];
  int     failures [string];
  int     first_failure [string];

  function automatic void expect_check(string name);
    check_names.push_back(name);
    samples[name] = 0;
    failures[name] = 0;
    first_failure[name] = -1;
  endfunction

  function automatic void check(string name, bit good);
    if (!samples.exists(name)) begin
      $fatal(1, "check '%s' is not in the list", name);
    end
    samples[name]++;
    if (!good) begin
      if (failures[name] == 0) begin
        first_failure[name] = core_cycle;
      end
      failures[name]++;
    end
  endfunction

  function automatic string output_name(string base, int lane);
    return $sformatf("%s%0d", base, lane);
  endfunction

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      expect_check({"in reset: ", output_name("rx_sync_n", lane), " low"});
    end
    expect_check("in reset: s_axi_awready low");
    expect_check("in reset: s_axi_wready low");
    expect_check("in reset: s_axi_bvalid low");
    expect_check("in reset: s_axi_arready low");
    expect_check("in reset: s_axi_rvalid low");
    expect_check("in reset: ro_valid low");
    expect_check("in reset: ro_last known");
    expect_check("in reset: cd_out_valid low");
    expect_check("in reset: scan_out known");

    for (int lane = 0; lane < 8; lane++) begin
      expect_check({"after reset: ", output_name("rx_sync_n", lane), " known"});
    end
    expect_check("after reset: s_axi_awready known");
    expect_check("after reset: s_axi_wready known");
    expect_check("after reset: s_axi_bvalid known");
    expect_check("after reset: s_axi_arready known");
    expect_check("after reset: s_axi_rvalid known");
    expect_check("after reset: ro_valid known");
    expect_check("after reset: ro_last known");
    expect_check("after reset: cd_out_valid known");
    expect_check("after reset: scan_out known");
    expect_check("after reset: s_axi_bresp known with bvalid");
    expect_check("after reset: s_axi_rresp known with rvalid");
    expect_check("after reset: s_axi_rdata known with rvalid");
    expect_check("after reset: ro_data known with ro_valid");
    expect_check("after reset: cd_out_data known with cd_out_valid");
  end

  // checks in reset, on the falling core edge away from every rising edge
  always @(negedge core_clk) begin
    if (!core_rst_n && core_cycle >= RESET_DELAY_CYCLES) begin
      foreach (rx_sync_n[lane]) begin
        check({"in reset: ", output_name("rx_sync_n", lane), " low"}, rx_sync_n[lane] === 1'b0);
      end
      check("in reset: ro_valid low", ro_valid === 1'b0);
      check("in reset: ro_last known", !$isunknown(ro_last));
      check("in reset: cd_out_valid low", cd_out_valid === 1'b0);
      check("in reset: scan_out known", !$isunknown(scan_out));
    end

    if (!axi_rst_n && axi_cycle >= RESET_DELAY_CYCLES) begin
      check("in reset: s_axi_awready low", s_axi_awready === 1'b0);
      check("in reset: s_axi_wready low", s_axi_wready === 1'b0);
      check("in reset: s_axi_bvalid low", s_axi_bvalid === 1'b0);
      check("in reset: s_axi_arready low", s_axi_arready === 1'b0);
      check("in reset: s_axi_rvalid low", s_axi_rvalid === 1'b0);
    end
  end

  // checks after reset
  always @(negedge core_clk) begin
    if (release_cycle >= 0 && core_cycle >= release_cycle + SETTLE_CYCLES) begin
      foreach (rx_sync_n[lane]) begin
        check({"after reset: ", output_name("rx_sync_n", lane), " known"}, !$isunknown(rx_sync_n[lane]));
      end
      check("after reset: s_axi_awready known", !$isunknown(s_axi_awready));
      check("after reset: s_axi_wready known", !$isunknown(s_axi_wready));
      check("after reset: s_axi_bvalid known", !$isunknown(s_axi_bvalid));
      check("after reset: s_axi_arready known", !$isunknown(s_axi_arready));
      check("after reset: s_axi_rvalid known", !$isunknown(s_axi_rvalid));
      check("after reset: ro_valid known", !$isunknown(ro_valid));
      check("after reset: ro_last known", !$isunknown(ro_last));
      check("after reset: cd_out_valid known", !$isunknown(cd_out_valid));
      check("after reset: scan_out known", !$isunknown(scan_out));

      if (s_axi_bvalid === 1'b1) begin
        check("after reset: s_axi_bresp known with bvalid", !$isunknown(s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        check("after reset: s_axi_rresp known with rvalid", !$isunknown(s_axi_rresp));
        check("after reset: s_axi_rdata known with rvalid", !$isunknown(s_axi_rdata));
      end
      if (ro_valid === 1'b1) begin
        check("after reset: ro_data known with ro_valid", !$isunknown(ro_data));
      end
      if (cd_out_valid === 1'b1) begin
        check("after reset: cd_out_data known with cd_out_valid", !$isunknown(cd_out_data));
      end
    end
  end

  // register bus traffic, driven on the falling edge of axi_clk
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = 2'bxx;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge axi_clk);
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
      @(negedge axi_clk);
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    address_taken = 1'b0;
    data = 'x;
    response = 2'bxx;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge axi_clk);
      address_taken |= s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      @(negedge axi_clk);
      s_axi_arvalid = !address_taken;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
  endtask

  // identification, a refused write and a start
  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    wait (release_cycle >= 0);
    wait (core_cycle >= release_cycle + START_CYCLE);

    axi_write(ID_ADDRESS, 32'h0, response);
    $display("write ID: response %b", response);
    axi_read(ID_ADDRESS, data, response);
    $display("read ID: %h response %b", data, response);
    axi_write(CONTROL_ADDRESS, 32'h1, response);
    $display("write CONTROL.RUN: response %b", response);
    axi_read(STATUS_ADDRESS, data, response);
    $display("read STATUS: %h response %b", data, response);
  end

  // reset sequence
  initial begin
    int passed;
    int failed;

    wait (core_cycle >= CORE_RESET_CYCLES && axi_cycle >= AXI_RESET_CYCLES && &rx_reset_done);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rx_rst_n = '1;
    release_cycle = core_cycle;
    $display("resets released at core cycle %0d", release_cycle);

    wait (core_cycle >= release_cycle + SETTLE_CYCLES + WINDOW_CYCLES);
    @(posedge core_clk);

    passed = 0;
    failed = 0;
    foreach (check_names[index]) begin
      string name;
      name = check_names[index];
      if (samples[name] == 0) begin
        $display("FAIL %s: never sampled", name);
        failed++;
      end else if (failures[name] > 0) begin
        $display("FAIL %s: first at core cycle %0d (release at %0d), %0d of %0d samples",
                 name, first_failure[name], release_cycle, failures[name], samples[name]);
        failed++;
      end else begin
        $display("pass %s: %0d samples", name, samples[name]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("reset check failed");
    end
    $finish;
  end

endmodule
