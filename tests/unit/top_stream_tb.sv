`timescale 1ns / 1ps

module top_stream_tb;

  `include "top_bench.svh"

  localparam int L = cts_pkg::POWER_LATENCY;
  localparam int RELEASE_DELAY = 40;
  localparam int SEQ_DELAY = 300;
  localparam int INT_LENGTH = 2;
  localparam int RUN_BLOCKS = 48;
  localparam longint FIRST_POWER = 64'(L) + 64'd1;
  localparam longint LAST_WRITE = 64'(L) + 64'd513;
  localparam longint DELAY_CYCLES = 64'(SEQ_DELAY);
  localparam longint RELEASE_CYCLES = 64'(RELEASE_DELAY);

  logic [31:0] chirp [0:511];
  logic [31:0] spectrum [0:511];
  logic [1:0]  response;
  logic [31:0] value;
  longint      sysref_cycle;
  longint      first_block = -1;
  int          release_errors = 0;
  int          releases = 0;

  // sequencer log, one entry a cycle
  bit          phase_log [longint];
  bit          blank_log [longint];

  // reference model of the periods
  typedef struct {
    logic [63:0] header;
    logic [31:0] on_sum [0:7][0:255];
    logic [31:0] off_sum [0:7][0:255];
  } period_t;

  period_t     open_period;
  period_t     expected_periods [$];
  int          frames = 0;
  int          on_frames = 0;
  int          off_frames = 0;
  logic [7:0]  missed = '0;
  int          periods_done = 0;
  int          model_dropped = 0;
  bit          model_draining = 1'b0;
  bit          last_frame = 1'b0;
  bit          frame_on;
  bit          frame_taken = 1'b0;
  bit          running = 1'b0;
  bit          lane_quiet [0:7];

  // stream checks
  logic [63:0] stream [$];
  int          stream_errors = 0;
  int          periods_seen = 0;
  int          on_headers = 0;
  int          off_headers = 0;
  int          missed_headers = 0;
  logic [63:0] held_data;
  logic        held_last;
  bit          stalled = 1'b0;
  int          stall_errors = 0;

  // pass-through
  logic [128:0] cd_history [0:2];
  int          cd_errors = 0;
  int          cd_checked = 0;

  function automatic bit block_flags(input longint block, output bit good, output bit phase);
    longint first;
    bit     first_phase;
    first = first_block + block * 1024 - DELAY_CYCLES;
    if (!phase_log.exists(first) || !phase_log.exists(first + 1023)) begin
      good = 1'b0;
      phase = 1'b0;
      return 1'b0;
    end
    first_phase = phase_log[first];
    good = 1'b1;
    for (longint t = first; t < first + 1024; t++) begin
      if (blank_log[t] || phase_log[t] != first_phase) begin
        good = 1'b0;
      end
    end
    phase = first_phase;
    return 1'b1;
  endfunction

  // cycle bookkeeping at the lane pins of lane 0
  always @(posedge core_clk) begin
    if (running) begin
      phase_log[now] = seq_phase;
      blank_log[now] = seq_blank;
    end
    if (dut.u_lane0.bc_block && first_block < 0 && running) begin
      first_block = now;
    end
    if (dut.lane_release[0] && (sysref_cycle > 0)) begin
      releases++;
      if ((now - sysref_cycle - RELEASE_CYCLES) % 128 != 0) begin
        release_errors++;
      end
    end
  end

  // frame decisions, one cycle before the first power reaches the integrators
  always @(posedge core_clk) begin
    longint block;
    longint pin;
    bit     good_old;
    bit     good_new;
    bit     phase_old;
    bit     phase_new;
    bit     valid;
    if (first_block >= 0 && now > first_block) begin
      block = (now - first_block) / 1024;
      pin = (now - first_block) % 1024;
      if (pin == FIRST_POWER && block >= 4 && running) begin
        if (model_draining) begin
          model_dropped++;
          frame_taken = 1'b0;
        end else begin
          void'(block_flags(block - 4, good_old, phase_old));
          void'(block_flags(block - 3, good_new, phase_new));
          valid = good_old && good_new && (phase_old == phase_new);
          frames++;
          frame_taken = valid;
          frame_on = phase_new;
          if (valid) begin
            if (phase_new) begin
              on_frames++;
            end else begin
              off_frames++;
            end
            for (int n = 0; n < 8; n++) begin
              lane_quiet[n] = rx_data[n][8];
              if (lane_quiet[n]) begin
                missed[n] = 1'b1;
              end else begin
                for (int c = 0; c < 256; c++) begin
                  if (phase_new) begin
                    open_period.on_sum[n][c] += {8'd0, 3'(n), 13'(block), 8'(c)};
                  end else begin
                    open_period.off_sum[n][c] += {8'd0, 3'(n), 13'(block), 8'(c)};
                  end
                end
              end
            end
          end
          last_frame = frames == INT_LENGTH;
        end
      end
      if (pin == LAST_WRITE && last_frame) begin
        open_period.header = {16'(periods_done), missed, 8'd0, 16'(on_frames), 16'(off_frames)};
        expected_periods.push_back(open_period);
        for (int n = 0; n < 8; n++) begin
          for (int c = 0; c < 256; c++) begin
            open_period.on_sum[n][c] = 0;
            open_period.off_sum[n][c] = 0;
          end
        end
        frames = 0;
        on_frames = 0;
        off_frames = 0;
        missed = '0;
        last_frame = 1'b0;
        periods_done++;
        model_draining = 1'b1;
      end
    end
    if (ro_valid && ro_ready && ro_last) begin
      model_draining = 1'b0;
    end
  end

  // stream collection and the held-while-stalled rule
  always @(posedge core_clk) begin
    period_t expected_period;
    int      errors;
    int      n;
    int      c;
    if (stalled && (!ro_valid || ro_data !== held_data || ro_last !== held_last)) begin
      stall_errors++;
    end
    stalled = ro_valid && !ro_ready;
    held_data = ro_data;
    held_last = ro_last;
    if (ro_valid && ro_ready) begin
      stream.push_back(ro_data);
      if (ro_last) begin
        errors = 0;
        if (stream.size() != 2049 || expected_periods.size() == 0) begin
          $display("stream of %0d words, %0d periods expected", stream.size(), expected_periods.size());
          errors++;
        end else begin
          expected_period = expected_periods.pop_front();
          if (stream[0] !== expected_period.header) begin
            $display("header %h, expected %h", stream[0], expected_period.header);
            errors++;
          end
          for (int w = 0; w < 2048; w++) begin
            n = w / 256;
            c = w % 256;
            if (stream[w + 1] !== {expected_period.on_sum[n][c], expected_period.off_sum[n][c]}) begin
              if (errors < 5) begin
                $display("lane %0d channel %0d: %h, expected %h", n, c, stream[w + 1], {expected_period.on_sum[n][c], expected_period.off_sum[n][c]});
              end
              errors++;
            end
          end
        end
        $display("period %0d: header %h, %0d word errors", periods_seen, stream[0], errors);
        on_headers += int'(stream[0][31:16] != 0);
        off_headers += int'(stream[0][15:0] != 0);
        missed_headers += int'(stream[0][47:40] != 0);
        check(errors == 0, $sformatf("period %0d read out", periods_seen));
        periods_seen++;
        stream.delete();
      end
    end
  end

  // back-pressure
  always @(negedge core_clk) begin
    ro_ready = ($urandom % 4) != 0;
  end

  // pass-through, exactly two cycles
  always @(negedge core_clk) begin
    cd_in_data = {$urandom, $urandom, $urandom, $urandom};
    cd_in_valid = 1'($urandom % 2);
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (now > 100 && cd_history[1] !== {cd_out_valid, cd_out_data}) begin
        cd_errors++;
      end
      cd_checked++;
    end
    cd_history[1] <= cd_history[0];
    cd_history[0] <= {cd_in_valid, cd_in_data};
  end

  // sequencer pattern: phase changes and short blanks
  initial begin
    wait (first_block >= 0);
    wait (now >= first_block + 4 * 1024 + 500);
    forever begin
      repeat (3500 + $urandom % 500) @(negedge core_clk);
      if ($urandom % 3 == 0) begin
        seq_blank = 1'b1;
        repeat (1 + $urandom % 20) @(negedge core_clk);
        seq_blank = 1'b0;
      end
      repeat (3500 + $urandom % 500) @(negedge core_clk);
      seq_phase = ~seq_phase;
    end
  end

  initial begin
    int chirp_errors;
    int spec_errors;
    for (int n = 0; n < 8; n++) begin
      lane_quiet[n] = 1'b0;
    end
    for (int n = 0; n < 8; n++) begin
      for (int c = 0; c < 256; c++) begin
        open_period.on_sum[n][c] = 0;
        open_period.off_sum[n][c] = 0;
      end
    end
    reset_all();

    // tables
    for (int j = 0; j < 512; j++) begin
      chirp[j] = $urandom;
      spectrum[j] = $urandom;
      axi_write(16'h1000 + 16'(4 * j), chirp[j], 4'hF, response);
      axi_write(16'h1800 + 16'(4 * j), spectrum[j], 4'hF, response);
    end

    // configuration, alignment and start
    axi_write(16'h0014, RELEASE_DELAY, 4'hF, response);
    axi_write(16'h0018, SEQ_DELAY, 4'hF, response);
    axi_write(16'h000C, INT_LENGTH, 4'hF, response);
    repeat (20) @(negedge core_clk);
    pulse_sysref(sysref_cycle);
    repeat (300) @(negedge core_clk);
    running = 1'b1;
    axi_write(16'h0004, 32'h1, 4'hF, response);
    check(response == 2'b00, "start accepted");

    // lane 5 gives no powers in block 5, the second frame of the first period
    wait (first_block >= 0);
    wait (now >= first_block + 5 * 1024 - 200);
    @(negedge core_clk);
    rx_data[5][8] = 1'b1;
    wait (now >= first_block + 6 * 1024 - 200);
    @(negedge core_clk);
    rx_data[5][8] = 1'b0;

    // coefficients at the lane pins
    wait (now >= first_block + 3 * 1024);
    chirp_errors = 0;
    spec_errors = 0;
    for (int n = 0; n < 8; n++) begin
      for (int j = 0; j < 512; j++) begin
        case (n)
          0: begin
            chirp_errors += int'(dut.u_lane0.chirp_seen[(j + cts_pkg::CHIRP_OFFSET) % 1024] !== chirp[j]);
            spec_errors += int'(dut.u_lane0.spec_seen[(j + cts_pkg::SPEC_OFFSET) % 1024] !== spectrum[bitrev9(9'(j))]);
          end
          3: begin
            chirp_errors += int'(dut.u_lane3.chirp_seen[(j + cts_pkg::CHIRP_OFFSET) % 1024] !== chirp[j]);
            spec_errors += int'(dut.u_lane3.spec_seen[(j + cts_pkg::SPEC_OFFSET) % 1024] !== spectrum[bitrev9(9'(j))]);
          end
          7: begin
            chirp_errors += int'(dut.u_lane7.chirp_seen[(j + cts_pkg::CHIRP_OFFSET) % 1024] !== chirp[j]);
            spec_errors += int'(dut.u_lane7.spec_seen[(j + cts_pkg::SPEC_OFFSET) % 1024] !== spectrum[bitrev9(9'(j))]);
          end
          default: begin
          end
        endcase
      end
    end
    check(chirp_errors == 0, $sformatf("chirp coefficients at the lane pins (%0d wrong)", chirp_errors));
    check(spec_errors == 0, $sformatf("spectrum coefficients at the lane pins (%0d wrong)", spec_errors));
    check(dut.u_lane0.blocks_off_release == 0 && dut.u_lane7.blocks_off_release == 0, "blocks start on a release");
    check(dut.u_lane0.releases_misplaced == 0 && dut.u_lane4.releases_misplaced == 0, "releases every 128 cycles from the block start");
    check(releases > 10 && release_errors == 0, $sformatf("release at SYSREF plus RELEASE_DELAY (%0d of %0d wrong)", release_errors, releases));

    // run on, then compare the counters
    wait (now >= first_block + RUN_BLOCKS * 1024);
    running = 1'b0;
    axi_write(16'h0004, 32'h0, 4'hF, response);
    wait (!model_draining);
    repeat (100) @(negedge core_clk);
    axi_read(16'h002C, value, response);
    check(value == 32'(model_dropped), $sformatf("DROPPED %0d, expected %0d", value, model_dropped));
    axi_read(16'h0030, value, response);
    check(value == 32'(periods_seen), $sformatf("PERIODS %0d, expected %0d", value, periods_seen));
    check(periods_seen >= 3 && expected_periods.size() == 0, $sformatf("%0d periods read out", periods_seen));
    check(on_headers > 0 && off_headers > 0 && missed_headers > 0, "periods with ON frames, OFF frames and a missed lane");
    check(stall_errors == 0, "stream held while stalled");
    check(cd_checked > 1000 && cd_errors == 0, "pass-through two cycles");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top_stream_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "top_stream_tb timed out");
  end

endmodule
