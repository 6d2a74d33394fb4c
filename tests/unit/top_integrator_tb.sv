`timescale 1ns / 1ps

module top_integrator_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pw_valid = 1'b0;
  logic [7:0]  pw_channel = '0;
  logic [23:0] pw_data = '0;
  logic        accumulate = 1'b0;
  logic        phase_on = 1'b0;
  logic        clear = 1'b0;
  logic        drain_read = 1'b0;
  logic [7:0]  sweep_address = '0;
  logic        power_seen;
  logic [63:0] word;

  int passed = 0;
  int failed = 0;
  logic [63:0] expected [0:255];
  int errors;

  // clock at +period_ns
  real period_ns;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "top_integrator_tb: no +period_ns");
    end
    $display("core period %0.6f ns", period_ns);
    next_edge = 0.0;
    forever begin
      next_edge += period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  cts_integrator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .pw_valid     (pw_valid),
    .pw_channel   (pw_channel),
    .pw_data      (pw_data),
    .accumulate   (accumulate),
    .phase_on     (phase_on),
    .clear        (clear),
    .drain_read   (drain_read),
    .sweep_address(sweep_address),
    .power_seen   (power_seen),
    .word         (word)
  );

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  function automatic logic [31:0] saturate(input logic [31:0] sum, input logic [23:0] power);
    logic [32:0] total;
    total = {1'b0, sum} + {9'd0, power};
    return total[32] ? 32'hFFFFFFFF : total[31:0];
  endfunction

  // one frame of 256 powers, every other cycle, channel order scrambled
  task automatic frame(input bit on, input bit enabled, input int seed);
    logic [7:0]  channel;
    logic [23:0] power;
    @(negedge clk);
    phase_on = on;
    accumulate = enabled;
    for (int i = 0; i < 256; i++) begin
      channel = 8'(i) ^ 8'(seed);
      power = 24'((i * 40503 + seed * 977) & 24'hFFFFFF);
      if (i == 7) begin
        power = 24'hFFFFFF;
      end
      pw_valid = 1'b1;
      pw_channel = channel;
      pw_data = power;
      if (enabled) begin
        if (on) begin
          expected[channel][63:32] = saturate(expected[channel][63:32], power);
        end else begin
          expected[channel][31:0] = saturate(expected[channel][31:0], power);
        end
      end
      @(negedge clk);
      pw_valid = 1'b0;
      pw_channel = 8'hxx;
      pw_data = 24'hxxxxxx;
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    accumulate = 1'b0;
  endtask

  task automatic compare(input string name);
    errors = 0;
    for (int c = 0; c < 256; c++) begin
      if (dut.u_ram.u_ram.mem[c] !== expected[c]) begin
        errors++;
      end
    end
    check(errors == 0, name);
  endtask

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // clear every word
    for (int c = 0; c < 256; c++) begin
      dut.u_ram.u_ram.mem[c] = {$urandom, $urandom};
      expected[c] = 64'd0;
    end
    clear = 1'b1;
    for (int c = 0; c < 256; c++) begin
      sweep_address = 8'(c);
      @(negedge clk);
    end
    clear = 1'b0;
    compare("clear");

    // read-modify-write into each half
    frame(1'b1, 1'b1, 3);
    compare("first ON frame");
    frame(1'b0, 1'b1, 90);
    compare("first OFF frame");
    frame(1'b1, 1'b1, 17);
    frame(1'b0, 1'b1, 200);
    compare("second ON and OFF frames");
    frame(1'b1, 1'b0, 5);
    compare("frame not accumulated");

    // saturation at the top of each half
    for (int c = 0; c < 256; c++) begin
      expected[c] = {32'hFFFFF000 + 32'(c * 16), 32'hFFFFFF00 - 32'(c)};
      dut.u_ram.u_ram.mem[c] = expected[c];
    end
    frame(1'b1, 1'b1, 0);
    compare("ON sums saturate");
    frame(1'b0, 1'b1, 0);
    compare("OFF sums saturate");
    check(dut.u_ram.u_ram.mem[8'd7] == 64'hFFFFFFFF_FFFFFFFF, "full-scale power saturates both halves");

    // drain returns the old word and leaves zero
    for (int c = 0; c < 256; c++) begin
      @(negedge clk);
      drain_read = 1'b1;
      sweep_address = 8'(c);
      @(negedge clk);
      drain_read = 1'b0;
      check(word == expected[c], $sformatf("drain word %0d", c));
      check(dut.u_ram.u_ram.mem[c] == 64'd0, $sformatf("drain clears word %0d", c));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top_integrator_tb failed");
    end
    $finish;
  end

endmodule
