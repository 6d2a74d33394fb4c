`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_config.svh"

  localparam int PRBS_BITS = 192;
  localparam int RUN_BITS = 32;
  localparam int PATTERN_BITS = 1 + PRBS_BITS + 2 * RUN_BITS;
  localparam int TAIL_BITS = 16;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [RESET_WIDTH-1:0] resets = '0;
  logic [DATA_WIDTH-1:0] data = '0;

  scan_dut dut (
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .resets(resets),
    .data(data)
  );

  logic pattern [CHAINS][PATTERN_BITS];
  logic fill_value [CHAINS];
  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  string status [CHAINS];
  int shifts = 0;

  // scan_clk at +scan_period_ns, scan_out strobed a tenth of a period before the rising edge
  real half_period;
  real strobe_lead;

  // a marker bit, a pseudo-random stretch from a seed of its own, then runs of 0s and 1s
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1f35 + 1);
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index <= PRBS_BITS; bit_index++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
        pattern[chain][bit_index] = lfsr[0];
      end
      for (int bit_index = 0; bit_index < RUN_BITS; bit_index++) begin
        pattern[chain][1 + PRBS_BITS + bit_index] = 1'b0;
        pattern[chain][1 + PRBS_BITS + RUN_BITS + bit_index] = 1'b1;
      end
    end
  endfunction

  function automatic logic bit_in(int chain, int shift);
    return shift >= 0 && shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
  endfunction

  // inputs change with the clock low, and scan_out is strobed just before the
  // rising edge, as a tester would. Resets and functional inputs take new random
  // values every shift, since shifting must not depend on them.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    for (int word = 0; word < RESET_WIDTH; word += 32) begin
      resets = {resets, 32'($urandom)};
    end
    for (int word = 0; word < DATA_WIDTH; word += 32) begin
      data = {data, 32'($urandom)};
    end
    #(half_period - strobe_lead);
    seen = scan_out;
    #(strobe_lead) scan_clk = 1'b1;
    #(half_period) scan_clk = 1'b0;
    shifts++;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    int done;
    int last_shift;
    real scan_period_ns;

    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns)) begin
      $fatal(1, "scan_shift_tb: no +scan_period_ns");
    end
    half_period = scan_period_ns / 2.0;
    strobe_lead = scan_period_ns / 10.0;
    $display("scan period %0.3f ns", scan_period_ns);
    make_patterns();
    #(4.0 * half_period);

    // flush
    for (int shift_index = 0; shift_index < LENGTH_LIMIT; shift_index++) begin
      shift('0, seen);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill_value[chain] = seen[chain];
      length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      status[chain] = $isunknown(seen[chain]) ? "unknown_after_flush" : "ok";
    end

    // marker and pattern
    last_shift = LENGTH_LIMIT + PATTERN_BITS + TAIL_BITS;
    for (int shift_index = 0; shift_index < last_shift; shift_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = bit_in(chain, shift_index);
      end
      shift(bits, seen);
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (status[chain] != "ok") begin
          done++;
        end else if (length[chain] < 0) begin
          if (seen[chain] !== fill_value[chain]) begin
            length[chain] = shift_index;
            if (seen[chain] !== ~fill_value[chain]) begin
              status[chain] = "unknown_marker";
            end
          end
        end else if (shift_index - length[chain] < PATTERN_BITS + TAIL_BITS) begin
          compared[chain]++;
          if (seen[chain] !== (bit_in(chain, shift_index - length[chain]) ^ fill_value[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift_index - length[chain];
            end
          end
        end else begin
          done++;
        end
      end
      if (done == CHAINS) begin
        break;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (status[chain] == "ok" && length[chain] < 0) begin
        status[chain] = "no_marker";
      end
      $display("SCAN chain=%0d status=%s length=%0d polarity=%s compared=%0d mismatches=%0d first=%0d",
               chain, status[chain], length[chain],
               $isunknown(fill_value[chain]) ? "unknown" : fill_value[chain] ? "inverted" : "true",
               compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SCAN_TOTAL shifts=%0d time=%0t", shifts, $time);
    $finish;
  end

endmodule
