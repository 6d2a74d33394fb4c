`timescale 1ns / 1ps

module top_axi_tb;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        axi_reset_n = 1'b0;
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        rd_req_toggle;
  logic [15:0] rd_address;
  logic        rd_ack_toggle;
  logic [31:0] rd_data;
  logic        rd_error;
  logic        wr_req_toggle;
  logic [15:0] wr_address;
  logic [31:0] wr_data;
  logic [3:0]  wr_strobe;
  logic        wr_ack_toggle;
  logic        wr_error;

  int passed = 0;
  int failed = 0;
  int delay = 1;
  int reads_served = 0;
  int writes_served = 0;
  int rd_count = 0;
  int wr_count = 0;
  logic [15:0] last_wr_address;
  logic [31:0] last_wr_data;
  logic [3:0]  last_wr_strobe;

  // core_clk at +period_ns and axi_clk at twice its period, rising edges together
  real period_ns;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "top_axi_tb: no +period_ns");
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

  cts_axi_slave dut (
    .clk          (axi_clk),
    .rst_n        (axi_reset_n),
    .core_reset_n (core_reset_n),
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
    .rd_req_toggle(rd_req_toggle),
    .rd_address   (rd_address),
    .rd_ack_toggle(rd_ack_toggle),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .wr_req_toggle(wr_req_toggle),
    .wr_address   (wr_address),
    .wr_data      (wr_data),
    .wr_strobe    (wr_strobe),
    .wr_ack_toggle(wr_ack_toggle),
    .wr_error     (wr_error)
  );

  // core side stand-in with an adjustable answer delay
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rd_ack_toggle <= 1'b0;
      wr_ack_toggle <= 1'b0;
      rd_count <= 0;
      wr_count <= 0;
    end else begin
      if (rd_req_toggle != rd_ack_toggle) begin
        if (rd_count >= delay) begin
          rd_ack_toggle <= rd_req_toggle;
          rd_data <= {16'hA5A5, rd_address};
          rd_error <= rd_address[15];
          rd_count <= 0;
          reads_served <= reads_served + 1;
        end else begin
          rd_count <= rd_count + 1;
        end
      end
      if (wr_req_toggle != wr_ack_toggle) begin
        if (wr_count >= delay) begin
          wr_ack_toggle <= wr_req_toggle;
          wr_error <= wr_address[15];
          last_wr_address <= wr_address;
          last_wr_data <= wr_data;
          last_wr_strobe <= wr_strobe;
          wr_count <= 0;
          writes_served <= writes_served + 1;
        end else begin
          wr_count <= wr_count + 1;
        end
      end
    end
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  `include "top_axi_tasks.svh"

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_reset_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_reset_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [1:0]  resp;
  int          served;
  bit          ready_seen;
  bit          early_ready;

  initial begin
    repeat (40) @(negedge core_clk);
    core_reset_n = 1'b1;
    axi_reset_n = 1'b1;
    repeat (4) @(negedge axi_clk);

    // plain accesses
    axi_read(16'h0124, data, resp);
    check(resp == 2'b00 && data == 32'hA5A50124, "read data");
    axi_read(16'h8000, data, resp);
    check(resp == 2'b10, "read error passed on");
    axi_write(16'h0040, 32'h12345678, 4'b0101, resp);
    check(resp == 2'b00 && last_wr_address == 16'h0040 && last_wr_data == 32'h12345678 && last_wr_strobe == 4'b0101, "write passed on");

    // address and data apart, in both orders
    fork
      begin
        @(negedge axi_clk);
        awaddr = 16'h0050;
        awvalid = 1'b1;
        do @(posedge axi_clk); while (!awready);
        @(negedge axi_clk);
        awvalid = 1'b0;
      end
      begin
        repeat (5) @(negedge axi_clk);
        wdata = 32'hCAFE0001;
        wstrb = 4'hF;
        wvalid = 1'b1;
        do @(posedge axi_clk); while (!wready);
        @(negedge axi_clk);
        wvalid = 1'b0;
      end
    join
    axi_take_b(resp);
    check(resp == 2'b00 && last_wr_address == 16'h0050 && last_wr_data == 32'hCAFE0001, "address before data");
    fork
      begin
        repeat (6) @(negedge axi_clk);
        awaddr = 16'h0054;
        awvalid = 1'b1;
        do @(posedge axi_clk); while (!awready);
        @(negedge axi_clk);
        awvalid = 1'b0;
      end
      begin
        @(negedge axi_clk);
        wdata = 32'hCAFE0002;
        wstrb = 4'h3;
        wvalid = 1'b1;
        do @(posedge axi_clk); while (!wready);
        @(negedge axi_clk);
        wvalid = 1'b0;
      end
    join
    axi_take_b(resp);
    check(resp == 2'b00 && last_wr_address == 16'h0054 && last_wr_data == 32'hCAFE0002 && last_wr_strobe == 4'h3, "data before address");

    // core reset with a read and a write outstanding
    delay = 40;
    fork
      begin
        repeat (6) @(negedge core_clk);
        core_reset(32);
      end
    join_none
    axi_read(16'h0200, data, resp);
    check(resp == 2'b10 && data == 32'd0, "read completed with SLVERR in core reset");
    repeat (2) @(negedge axi_clk);
    check(!core_reset_n && !arready && !awready && !wready, "readies low in core reset");
    wait fork;
    fork
      axi_write(16'h0204, 32'h1, 4'hF, resp);
      begin
        repeat (6) @(negedge core_clk);
        core_reset(32);
      end
    join
    check(resp == 2'b10, "write completed with SLVERR in core reset");
    wait (core_reset_n);
    delay = 1;
    served = reads_served;
    axi_read(16'h0208, data, resp);
    check(resp == 2'b00 && data == 32'hA5A50208 && reads_served == served + 1, "read after core reset");

    // core reset in each cycle of a short access
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_read(16'h0300 + 16'(offset), data, resp);
        begin
          repeat (offset) @(negedge core_clk);
          core_reset(32);
        end
      join
      check((resp == 2'b00 && data == {16'hA5A5, 16'h0300 + 16'(offset)}) || (resp == 2'b10 && data == 32'd0), $sformatf("read with core reset at %0d", offset));
      wait (core_reset_n);
      axi_read(16'h0400, data, resp);
      check(resp == 2'b00 && data == 32'hA5A50400, $sformatf("read after core reset at %0d", offset));
      fork
        axi_write(16'h0500 + 16'(offset), 32'h5, 4'hF, resp);
        begin
          repeat (offset) @(negedge core_clk);
          core_reset(32);
        end
      join
      check(resp == 2'b00 || resp == 2'b10, $sformatf("write with core reset at %0d", offset));
      wait (core_reset_n);
      axi_write(16'h0600, 32'h6, 4'hF, resp);
      check(resp == 2'b00 && last_wr_address == 16'h0600, $sformatf("write after core reset at %0d", offset));
    end

    // AXI reset with the acknowledge still to come
    delay = 60;
    served = reads_served;
    @(negedge axi_clk);
    araddr = 16'h0700;
    arvalid = 1'b1;
    do @(posedge axi_clk); while (!arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    axi_reset_n = 1'b0;
    repeat (16) @(negedge axi_clk);
    axi_reset_n = 1'b1;
    early_ready = 1'b0;
    ready_seen = 1'b0;
    araddr = 16'h0704;
    arvalid = 1'b1;
    for (int i = 0; i < 200 && !ready_seen; i++) begin
      @(posedge axi_clk);
      if (arready) begin
        ready_seen = 1'b1;
        if (reads_served == served) begin
          early_ready = 1'b1;
        end
      end
      check(!rvalid || ready_seen, "no response for the dropped read");
    end
    @(negedge axi_clk);
    arvalid = 1'b0;
    check(ready_seen && !early_ready, "new read waits for the late acknowledge");
    for (int i = 0; i < 200 && !rvalid; i++) begin
      @(posedge axi_clk);
    end
    check(rvalid && rresp == 2'b00 && rdata == 32'hA5A50704, "new read gets its own data");
    @(negedge axi_clk);
    rready = 1'b0;

    served = writes_served;
    @(negedge axi_clk);
    awaddr = 16'h0800;
    awvalid = 1'b1;
    wdata = 32'h800;
    wvalid = 1'b1;
    do @(posedge axi_clk); while (!(awready && wready));
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    axi_reset_n = 1'b0;
    repeat (16) @(negedge axi_clk);
    axi_reset_n = 1'b1;
    check(writes_served == served, "write still in flight after AXI reset");
    axi_write(16'h0804, 32'h804, 4'hF, resp);
    check(resp == 2'b00 && writes_served == served + 2 && last_wr_address == 16'h0804, "new write after the late acknowledge");

    // read and write together
    delay = 1;
    fork
      axi_read(16'h0900, data, resp);
      axi_write(16'h0904, 32'h904, 4'hF, resp);
    join
    check(data == 32'hA5A50900 && last_wr_address == 16'h0904, "read and write together");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top_axi_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "top_axi_tb timed out");
  end

endmodule
