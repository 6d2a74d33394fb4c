`timescale 1ns / 1ps

module top_registers_tb;

  `include "top_bench.svh"

  logic [1:0]  response;
  logic [1:0]  write_response;
  logic [31:0] value;
  longint      sysref_cycle;
  int          link_low;

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response, input string name);
    logic [31:0] data;
    logic [1:0]  answer;
    axi_read(address, data, answer);
    check(data === expected && answer === expected_response, $sformatf("%s: read %h %0d, expected %h %0d", name, data, answer, expected, expected_response));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected_response, input string name);
    logic [1:0] answer;
    axi_write(address, data, strobe, answer);
    check(answer === expected_response, $sformatf("%s: response %0d, expected %0d", name, answer, expected_response));
  endtask

  initial begin
    reset_all();

    // reset values
    expect_read(16'h0000, 32'h43545301, 2'b00, "ID");
    expect_read(16'h0004, 32'h0, 2'b00, "CONTROL");
    expect_read(16'h0008, 32'h2, 2'b00, "STATUS clearing after reset");
    expect_read(16'h000C, 32'd1, 2'b00, "INT_LENGTH");
    expect_read(16'h0010, 32'hFF, 2'b00, "LANE_ENABLE");
    expect_read(16'h0014, 32'd64, 2'b00, "RELEASE_DELAY");
    expect_read(16'h0018, 32'd0, 2'b00, "SEQ_DELAY");
    expect_read(16'h001C, 32'd0, 2'b00, "LINK_CONFIG");
    expect_read(16'h0024, 32'd0, 2'b00, "ERROR");
    expect_read(16'h0028, 32'd0, 2'b00, "SYSREF_COUNT");
    expect_read(16'h002C, 32'd0, 2'b00, "DROPPED");
    expect_read(16'h0030, 32'd0, 2'b00, "PERIODS");
    check(rx_sync_n == 8'hFF, "SYNC~ asserted before alignment");

    // unmapped and read-only
    expect_read(16'h0034, 32'd0, 2'b10, "unmapped register");
    expect_read(16'h2000, 32'd0, 2'b10, "unmapped above the tables");
    expect_read(16'h0800, 32'd0, 2'b10, "unmapped between registers and tables");
    expect_write(16'h0034, 32'h1, 4'hF, 2'b10, "write unmapped");
    expect_write(16'h0000, 32'h1, 4'hF, 2'b10, "write ID");
    expect_write(16'h0008, 32'h1, 4'hF, 2'b10, "write STATUS");
    expect_write(16'h0020, 32'h1, 4'hF, 2'b10, "write LINK_STATUS");
    expect_write(16'h0028, 32'h1, 4'hF, 2'b10, "write SYSREF_COUNT");
    expect_read(16'h0000, 32'h43545301, 2'b00, "ID unchanged");

    // read-write registers and strobes
    expect_write(16'h000C, 32'h0000_1234, 4'hF, 2'b00, "INT_LENGTH write");
    expect_read(16'h000C, 32'h1234, 2'b00, "INT_LENGTH readback");
    expect_write(16'h000C, 32'h0000_5678, 4'h1, 2'b00, "INT_LENGTH low byte");
    expect_read(16'h000C, 32'h1278, 2'b00, "INT_LENGTH low byte readback");
    expect_write(16'h000C, 32'h0, 4'hF, 2'b00, "INT_LENGTH zero");
    expect_read(16'h000C, 32'd1, 2'b00, "INT_LENGTH zero reads as one");
    expect_write(16'h0010, 32'hFFFF_FF5A, 4'hF, 2'b00, "LANE_ENABLE write");
    expect_read(16'h0010, 32'h5A, 2'b00, "LANE_ENABLE readback");
    expect_write(16'h0010, 32'hFF, 4'hF, 2'b00, "LANE_ENABLE restore");
    expect_write(16'h0014, 32'hFFFF_FFFF, 4'hF, 2'b00, "RELEASE_DELAY write");
    expect_read(16'h0014, 32'h7F, 2'b00, "RELEASE_DELAY readback");
    expect_write(16'h0014, 32'd64, 4'hF, 2'b00, "RELEASE_DELAY restore");
    expect_write(16'h0018, 32'hFFFF_FFFF, 4'hF, 2'b00, "SEQ_DELAY write");
    expect_read(16'h0018, 32'h3FF, 2'b00, "SEQ_DELAY readback");
    expect_write(16'h0018, 32'h0, 4'hF, 2'b00, "SEQ_DELAY restore");
    expect_write(16'h001C, 32'h3, 4'hF, 2'b00, "LINK_CONFIG write");
    expect_read(16'h001C, 32'h1, 2'b00, "LINK_CONFIG readback");
    expect_write(16'h001C, 32'h0, 4'hF, 2'b00, "LINK_CONFIG restore");

    // start before alignment
    expect_write(16'h0004, 32'h1, 4'hF, 2'b10, "start refused before alignment");
    expect_read(16'h0004, 32'h0, 2'b00, "RUN stays 0");

    // tables: two coefficients a word, both orders and partial strobes
    expect_write(16'h1018, 32'h1111_6666, 4'hF, 2'b00, "chirp 6");
    expect_write(16'h101C, 32'h2222_7777, 4'hF, 2'b00, "chirp 7");
    expect_read(16'h1018, 32'h1111_6666, 2'b00, "chirp 6 kept after chirp 7");
    expect_read(16'h101C, 32'h2222_7777, 2'b00, "chirp 7");
    expect_write(16'h1024, 32'h4444_9999, 4'hF, 2'b00, "chirp 9");
    expect_write(16'h1020, 32'h3333_8888, 4'hF, 2'b00, "chirp 8");
    expect_read(16'h1024, 32'h4444_9999, 2'b00, "chirp 9 kept after chirp 8");
    expect_read(16'h1020, 32'h3333_8888, 2'b00, "chirp 8");
    expect_write(16'h1018, 32'hAABB_CCDD, 4'b0110, 2'b00, "chirp 6 middle bytes");
    expect_read(16'h1018, 32'h11BB_CC66, 2'b00, "chirp 6 middle bytes readback");
    expect_read(16'h101C, 32'h2222_7777, 2'b00, "chirp 7 untouched by strobes");
    expect_write(16'h17FC, 32'hDEAD_BEEF, 4'hF, 2'b00, "chirp 511");
    expect_read(16'h17FC, 32'hDEAD_BEEF, 2'b00, "chirp 511 readback");
    expect_write(16'h1804, 32'h0101_0101, 4'hF, 2'b00, "spectrum 1");
    expect_write(16'h1C04, 32'h0202_0202, 4'hF, 2'b00, "spectrum 257");
    expect_write(16'h1800, 32'h0303_0303, 4'hF, 2'b00, "spectrum 0");
    expect_write(16'h1804, 32'h0000_0404, 4'b0001, 2'b00, "spectrum 1 low byte");
    expect_read(16'h1804, 32'h0101_0104, 2'b00, "spectrum 1");
    expect_read(16'h1C04, 32'h0202_0202, 2'b00, "spectrum 257 kept");
    expect_read(16'h1800, 32'h0303_0303, 2'b00, "spectrum 0 kept");

    // read and write meeting on one word: read first
    fork
      axi_read(16'h1020, value, response);
      axi_write(16'h1020, 32'h5555_5555, 4'hF, write_response);
    join
    check(value == 32'h3333_8888 && response == 2'b00 && write_response == 2'b00, "read before write on one table word");
    expect_read(16'h1020, 32'h5555_5555, 2'b00, "write after the read");
    fork
      axi_read(16'h1024, value, response);
      axi_write(16'h1020, 32'h6666_6666, 4'hF, write_response);
    join
    check(value == 32'h4444_9999, "other coefficient of the word while it is written");
    expect_read(16'h1024, 32'h4444_9999, 2'b00, "other coefficient kept");
    fork
      axi_read(16'h000C, value, response);
      axi_write(16'h000C, 32'h77, 4'hF, write_response);
    join
    check(value == 32'd1 && write_response == 2'b00, "read before write on one register");
    expect_read(16'h000C, 32'h77, 2'b00, "register written after the read");
    expect_write(16'h000C, 32'd1, 4'hF, 2'b00, "INT_LENGTH restore");

    // SYSREF alignment and counts
    pulse_sysref(sysref_cycle);
    repeat (20) @(negedge core_clk);
    expect_read(16'h0008, 32'hC, 2'b00, "aligned, links held down, not clearing");
    expect_read(16'h0028, 32'h0000_0001, 2'b00, "first edge counted");
    repeat (200) @(negedge core_clk);
    check(rx_sync_n == 8'hFF, "links held down after alignment");
    wait (now == sysref_cycle + 1100);
    check(rx_sync_n == 8'h00, "links let up 1,024 cycles after alignment");
    wait (now == sysref_cycle + 1280);
    @(negedge core_clk);
    sysref = 1'b1;
    repeat (3) @(negedge core_clk);
    sysref = 1'b0;
    repeat (20) @(negedge core_clk);
    expect_read(16'h0028, 32'h0000_0002, 2'b00, "edge at the same phase");

    // a new phase while stopped is adopted and the links drop for 1,024 cycles
    repeat (57) @(negedge core_clk);
    sysref = 1'b1;
    repeat (3) @(negedge core_clk);
    sysref = 1'b0;
    link_low = 0;
    for (int i = 0; i < 1200; i++) begin
      @(posedge core_clk);
      link_low += int'(!dut.lane_link[2]);
    end
    check(link_low == 1024, $sformatf("bc_link low for %0d cycles", link_low));
    expect_read(16'h0028, 32'h0001_0003, 2'b00, "new phase counted");
    expect_read(16'h0024, 32'h0, 2'b00, "no error while stopped");

    // start, then run-time refusals
    expect_write(16'h0004, 32'h1, 4'hF, 2'b00, "start");
    expect_read(16'h0008, 32'h7, 2'b00, "running and clearing");
    expect_write(16'h0004, 32'h0, 4'hF, 2'b00, "stop during the clear");
    expect_write(16'h0004, 32'h1, 4'hF, 2'b10, "start refused while clearing");
    expect_read(16'h0004, 32'h0, 2'b00, "RUN stays 0 while clearing");
    repeat (300) @(negedge core_clk);
    expect_write(16'h0004, 32'h1, 4'hF, 2'b00, "start after the clear");
    repeat (300) @(negedge core_clk);
    expect_write(16'h000C, 32'h5, 4'hF, 2'b10, "INT_LENGTH refused while running");
    expect_write(16'h0010, 32'h0, 4'hF, 2'b10, "LANE_ENABLE refused while running");
    expect_write(16'h0014, 32'h5, 4'hF, 2'b10, "RELEASE_DELAY refused while running");
    expect_write(16'h0018, 32'h5, 4'hF, 2'b10, "SEQ_DELAY refused while running");
    expect_write(16'h001C, 32'h1, 4'hF, 2'b10, "LINK_CONFIG refused while running");
    expect_read(16'h000C, 32'd1, 2'b00, "INT_LENGTH unchanged");
    expect_read(16'h0010, 32'hFF, 2'b00, "LANE_ENABLE unchanged");
    expect_write(16'h1020, 32'h1, 4'hF, 2'b10, "table write refused while running");
    expect_read(16'h1020, 32'd0, 2'b10, "table read refused while running");
    expect_read(16'h1820, 32'd0, 2'b10, "spectrum read refused while running");

    // a new phase while running is counted, flagged and not followed
    sysref = 1'b1;
    repeat (3) @(negedge core_clk);
    sysref = 1'b0;
    link_low = 0;
    for (int i = 0; i < 1200; i++) begin
      @(posedge core_clk);
      link_low += int'(!dut.lane_link[2]);
    end
    check(link_low == 0, "links kept while running");
    check(dut.u_lane1.releases_misplaced == 0, "release not moved while running");
    expect_read(16'h0028, 32'h0002_0004, 2'b00, "new phase counted while running");
    expect_read(16'h0024, 32'h0001_0000, 2'b00, "ERROR bit 16");

    // sticky lane errors, cleared by writing ones
    @(negedge core_clk);
    rx_data[3][10] = 1'b1;
    rx_data[5][11] = 1'b1;
    repeat (5) @(negedge core_clk);
    rx_data[3][10] = 1'b0;
    rx_data[5][11] = 1'b0;
    repeat (5) @(negedge core_clk);
    expect_read(16'h0024, 32'h0001_2008, 2'b00, "lane errors");
    expect_write(16'h0024, 32'h0001_0008, 4'hF, 2'b00, "clear two errors");
    expect_read(16'h0024, 32'h0000_2000, 2'b00, "one error left");
    expect_write(16'h0024, 32'hFFFF_FFFF, 4'h1, 2'b00, "strobe keeps the upper bytes");
    expect_read(16'h0024, 32'h0000_2000, 2'b00, "receiver error kept");
    expect_write(16'h0024, 32'hFFFF_FFFF, 4'hF, 2'b00, "clear all");
    expect_read(16'h0024, 32'h0, 2'b00, "no errors");
    expect_read(16'h0020, 32'h0000_FFFF, 2'b00, "LINK_STATUS");

    // stop, and tables are open again
    expect_write(16'h0004, 32'h0, 4'hF, 2'b00, "stop");
    expect_read(16'h1020, 32'h6666_6666, 2'b00, "table unchanged by refused write");

    // core reset with a read outstanding, then an access right after
    fork
      axi_read(16'h1020, value, response);
      begin
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (32) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    check(response == 2'b10 && value == 32'd0, "table read completed with SLVERR in core reset");
    expect_read(16'h0000, 32'h43545301, 2'b00, "read in the first cycles after core reset");
    expect_read(16'h0008, 32'h2, 2'b00, "unaligned and clearing after core reset");
    check(rx_sync_n == 8'hFF, "SYNC~ asserted after core reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top_registers_tb failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "top_registers_tb timed out");
  end

endmodule
