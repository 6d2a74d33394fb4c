module link_tb;

  localparam int MULTIFRAME = 128;
  localparam int RELEASE_PHASE = 64;
  localparam int LATENCY = cts_pkg::LINK_READ_LATENCY;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [19:0] rx_data;
  logic        cfg_enable = 1'b0;
  logic        cfg_descramble = 1'b0;
  logic        bc_link = 1'b0;
  logic        bc_release = 1'b0;
  logic        rx_sync_n;
  logic        sample_valid;
  logic [7:0]  sample_re;
  logic [7:0]  sample_im;
  logic        running;
  logic        link_up;
  logic        eb_error;
  logic        code_error;

  logic        scramble = 1'b0;
  logic [4:0]  slip = 5'd0;
  logic        inject_bad = 1'b0;
  logic        inject_misplaced = 1'b0;

  cts_lane_link u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .cfg_enable    (cfg_enable),
    .cfg_descramble(cfg_descramble),
    .bc_link       (bc_link),
    .bc_release    (bc_release),
    .rx_sync_n     (rx_sync_n),
    .sample_valid  (sample_valid),
    .sample_re     (sample_re),
    .sample_im     (sample_im),
    .running       (running),
    .link_up       (link_up),
    .eb_error      (eb_error),
    .code_error    (code_error)
  );

  link_tx_model u_tx (
    .clk             (rx_clk),
    .sync_n          (rx_sync_n),
    .scramble        (scramble),
    .slip            (slip),
    .inject_bad      (inject_bad),
    .inject_misplaced(inject_misplaced),
    .rx_data         (rx_data)
  );

  // decoder under a sweep of every symbol
  logic [9:0] sweep_symbol = 10'd0;
  logic       sweep_rd = 1'b0;
  logic [7:0] sweep_data;
  logic       sweep_k;
  logic       sweep_rd_out;
  logic       sweep_code_error;
  logic       sweep_disparity_error;

  cts_rx_decoder u_sweep_decoder (
    .symbol         (sweep_symbol),
    .rd_in          (sweep_rd),
    .data           (sweep_data),
    .k              (sweep_k),
    .rd_out         (sweep_rd_out),
    .code_error     (sweep_code_error),
    .disparity_error(sweep_disparity_error)
  );

  // clocks
  // Periods in ps follow +period_ns, the core period. rx_clk keeps the mean
  // period of four core cycles, with its phase wandering in steps of 1/157 of
  // a core period within 17/32 of one either way (6 ps and 500 ps at the
  // mission's 941 ps). It can be paused, or sped up to three core cycles for a
  // while.
  real core_period;
  real rx_period;
  real fast_period;
  real wander_step;
  real wander_limit;
  int  rx_pause = 0;
  int  rx_fast = 0;
  real rx_wander = 0.0;

  initial begin
    real period_ns;
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "link_tb: no +period_ns");
    end
    core_period = 1000.0 * period_ns;
    rx_period = 4.0 * core_period;
    fast_period = 0.75 * rx_period;
    wander_step = core_period / 157.0;
    wander_limit = core_period * 17.0 / 32.0;
    $display("core period %0.3f ps, rx %0.3f ps, fast rx %0.3f ps, wander step %0.3f ps within +-%0.3f ps",
             core_period, rx_period, fast_period, wander_step, wander_limit);
    next_edge = 0.0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    int step;
    #1000;
    forever begin
      if (rx_pause > 0) begin
        repeat (rx_pause) #(rx_period);
        rx_pause = 0;
      end
      if (rx_fast > 0) begin
        rx_fast--;
        rx_clk = 1'b1;
        #(fast_period / 2.0);
        rx_clk = 1'b0;
        #(fast_period / 2.0);
      end else begin
        step = int'($urandom_range(0, 2)) - 1;
        if (rx_wander + step * wander_step > wander_limit || rx_wander + step * wander_step < -wander_limit) begin
          step = -step;
        end
        rx_wander += step * wander_step;
        rx_clk = 1'b1;
        #(rx_period / 2.0);
        rx_clk = 1'b0;
        #(rx_period / 2.0 + step * wander_step);
      end
    end
  end

  // multiframe clock
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    bc_release <= (cycle + 1) % MULTIFRAME == RELEASE_PHASE;
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // monitors
  int code_errors = 0;
  int eb_errors = 0;
  int running_drops = 0;
  int sync_rises = 0;
  int sync_falls = 0;
  int samples = 0;
  int sample_errors = 0;
  int starts = 0;
  int link_starts = 0;
  bit link_start_pending = 1'b0;
  bit last_running = 1'b0;
  bit last_link_up = 1'b0;
  bit last_sync_n = 1'b0;
  int last_sample_cycle = -100;
  int sync_fall_cycle = 0;
  int sync_low_shortest = 1000000;
  int last_re = 0;
  bit last_bc_link = 1'b0;
  int link_rise_cycle = 0;
  bit release_at_rise = 1'b0;
  bit link_rise_pending = 1'b0;
  int sync_rise_cycle = 0;
  int start_slot = 0;

  always @(posedge core_clk) begin
    int slot_cycle;
    int phase;
    int expected;
    bit skip;
    code_errors += int'(code_error === 1'b1);
    if (bc_link && !last_bc_link) begin
      link_rise_cycle = cycle;
      release_at_rise = bc_release;
      link_rise_pending = 1'b1;
    end
    last_bc_link = bc_link;
    // first SYNC~ deassertion after bc_link rises
    if (!last_sync_n && rx_sync_n === 1'b1 && link_rise_pending) begin
      sync_rise_cycle = cycle;
      link_rise_pending = 1'b0;
    end
    eb_errors += int'(eb_error === 1'b1);
    running_drops += int'(last_running && running !== 1'b1);
    sync_rises += int'(!last_sync_n && rx_sync_n === 1'b1);
    if (last_sync_n && rx_sync_n !== 1'b1) begin
      sync_falls++;
      sync_fall_cycle = cycle;
    end
    if (!last_sync_n && rx_sync_n === 1'b1 && sync_falls > 0 && cycle - sync_fall_cycle < sync_low_shortest) begin
      sync_low_shortest = cycle - sync_fall_cycle;
    end
    if (link_up === 1'b1 && !last_link_up) begin
      link_start_pending = 1'b1;
    end
    last_running = running === 1'b1;
    last_link_up = link_up === 1'b1;
    last_sync_n = rx_sync_n === 1'b1;

    if (sample_valid === 1'b1) begin
      samples++;
      slot_cycle = cycle - LATENCY;
      phase = ((slot_cycle - RELEASE_PHASE) % MULTIFRAME + MULTIFRAME) % MULTIFRAME;
      if (phase % 4 != 0) begin
        sample_errors++;
        $display("ERROR %0t: sample off the slots, phase %0d", $time, phase);
      end
      if (cycle - last_sample_cycle != 4) begin
        // a new start reads entry 0 at a release
        starts++;
        start_slot = slot_cycle;
        expected = int'(sample_re);
        if (phase != 0) begin
          sample_errors++;
          $display("ERROR %0t: start at phase %0d", $time, phase);
        end
        if (link_start_pending) begin
          link_starts++;
          link_start_pending = 1'b0;
          if (sample_re != 8'(u_tx.first_data_frame)) begin
            sample_errors++;
            $display("ERROR %0t: first sample %0d, first data frame %0d", $time, sample_re, 8'(u_tx.first_data_frame));
          end
        end
      end else begin
        expected = (last_re + 1) % 256;
      end
      skip = u_tx.corrupt_log[expected];
      if (!skip && (sample_re != 8'(expected) || sample_re[4:0] != 5'(phase / 4) || sample_im != u_tx.im_log[expected])) begin
        sample_errors++;
        $display("ERROR %0t: sample %0d/%0d, expected %0d/%0d at slot %0d", $time, sample_re, sample_im, expected, u_tx.im_log[expected], phase / 4);
      end
      last_re = expected;
      last_sample_cycle = cycle;
    end
  end

  // helpers
  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic rx_cycles(input int n);
    repeat (n) @(posedge rx_clk);
  endtask

  typedef enum int {
    SYNC_N,
    LINK_UP,
    RUNNING
  } watched_t;

  task automatic wait_for(input watched_t which, input logic value, input int limit, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < limit && !seen; i++) begin
      @(posedge core_clk);
      case (which)
        SYNC_N:  seen = rx_sync_n === value;
        LINK_UP: seen = link_up === value;
        default: seen = running === value;
      endcase
    end
  endtask

  // bc_link rises on a multiframe boundary, RELEASE_PHASE cycles before a
  // release, as the top drives it
  task automatic raise_link();
    while (cycle % MULTIFRAME != MULTIFRAME - 1) begin
      @(posedge core_clk);
    end
    #1;
    bc_link = 1'b1;
  endtask

  // bc_link rises in the cycle of a release, as with RELEASE_DELAY 6 at the
  // top, where both reach the lane 7 cycles after the block's boundary
  task automatic raise_link_at_release();
    while (cycle % MULTIFRAME != RELEASE_PHASE - 1) begin
      @(posedge core_clk);
    end
    #1;
    bc_link = 1'b1;
  endtask

  task automatic pulse_bad();
    @(posedge rx_clk);
    inject_bad = 1'b1;
    @(posedge rx_clk);
    inject_bad = 1'b0;
  endtask

  task automatic pulse_misplaced();
    @(posedge rx_clk);
    inject_misplaced = 1'b1;
    @(posedge rx_clk);
    inject_misplaced = 1'b0;
  endtask

  task automatic rx_reset(input string mode);
    int drops;
    int eb_before;
    int code_before;
    bit seen;
    drops = running_drops;
    eb_before = eb_errors;
    code_before = code_errors;
    slip = 5'($urandom_range(0, 19));
    rx_rst_n = 1'b0;
    #(10.0 * rx_period + 123.0);
    rx_rst_n = 1'b1;
    core_cycles(20);
    check(link_up === 1'b0, {mode, ": rx reset takes the link down"});
    check(running === 1'b0 && running_drops == drops + 1, {mode, ": rx reset stops the lane"});
    check(rx_sync_n === 1'b0, {mode, ": rx reset asserts SYNC~"});
    check(eb_errors == eb_before && code_errors == code_before, {mode, ": rx reset gives no error pulse"});
    wait_for(RUNNING, 1'b1, 40 * MULTIFRAME, seen);
    check(seen, {mode, ": lane rejoins after rx reset"});
  endtask

  task automatic traffic(input string mode, input int multiframes);
    int errors;
    int count;
    int code_before;
    int eb_before;
    int drops;
    errors = sample_errors;
    count = samples;
    code_before = code_errors;
    eb_before = eb_errors;
    drops = running_drops;
    core_cycles(multiframes * MULTIFRAME);
    check(samples - count >= multiframes * 32 - 1, $sformatf("%s: %0d samples read", mode, samples - count));
    check(sample_errors == errors, $sformatf("%s: samples in order (%0d errors)", mode, sample_errors - errors));
    check(code_errors == code_before && eb_errors == eb_before && running_drops == drops, {mode, ": no error while running"});
  endtask

  task automatic error_pulse(input string mode, input bit misplaced);
    int code_before;
    int eb_before;
    int drops;
    int errors;
    code_before = code_errors;
    eb_before = eb_errors;
    drops = running_drops;
    errors = sample_errors;
    if (misplaced) begin
      pulse_misplaced();
    end else begin
      pulse_bad();
    end
    core_cycles(4 * MULTIFRAME);
    check(code_errors == code_before + 1, $sformatf("%s: one code_error pulse (%0d)", mode, code_errors - code_before));
    check(link_up === 1'b1 && running === 1'b1 && running_drops == drops && eb_errors == eb_before, {mode, ": link kept"});
    check(sample_errors == errors, {mode, ": other samples intact"});
  endtask

  // A misplaced /A/ or /F/ in the data phase stops a running lane through
  // the overflow path, and the lane relinks by itself.
  task automatic relink_pulse(input string mode);
    int code_before;
    int eb_before;
    int drops;
    int falls;
    bit seen;
    code_before = code_errors;
    eb_before = eb_errors;
    drops = running_drops;
    falls = sync_falls;
    pulse_misplaced();
    wait_for(SYNC_N, 1'b0, 4 * MULTIFRAME, seen);
    core_cycles(16);
    check(seen && sync_falls == falls + 1, {mode, ": SYNC~ asserted"});
    check(code_errors == code_before + 1 && eb_errors == eb_before + 1 && running_drops == drops + 1,
          $sformatf("%s: one code_error and one eb_error pulse, lane stopped (%0d, %0d)", mode,
                    code_errors - code_before, eb_errors - eb_before));
    wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
    check(seen, {mode, ": lane relinks and starts"});
  endtask

  bit          sweep_valid [2][1024];
  logic [8:0]  sweep_decoded [2][1024];
  logic        sweep_rd_after [2][1024];
  int          sweep_errors;

  task automatic decoder_sweep();
    logic [10:0] coded;
    int          symbols;
    bit          wrong;
    int          rd;
    int          code;
    sweep_errors = 0;
    symbols = 0;
    for (rd = 0; rd < 2; rd++) begin
      for (code = 0; code < 1024; code++) begin
        sweep_valid[rd][code] = 1'b0;
      end
      for (int control = 0; control < 2; control++) begin
        for (int value = 0; value < 256; value++) begin
          if (control == 0 || link_coding_pkg::is_control(8'(value))) begin
            coded = link_coding_pkg::encode(8'(value), control[0], rd[0]);
            sweep_valid[rd][coded[9:0]] = 1'b1;
            sweep_decoded[rd][coded[9:0]] = {control[0], 8'(value)};
            sweep_rd_after[rd][coded[9:0]] = coded[10];
            symbols++;
          end
        end
      end
    end
    // one flat loop: Verilator 5.046 drops what nested loops around a delay
    // assign
    for (int i = 0; i < 2048; i++) begin
      rd = i / 1024;
      code = i % 1024;
      sweep_symbol = 10'(code);
      sweep_rd = rd[0];
      #1;
      if (sweep_valid[rd][code]) begin
        wrong = {sweep_k, sweep_data} != sweep_decoded[rd][code] || sweep_rd_out != sweep_rd_after[rd][code] || sweep_code_error || sweep_disparity_error;
      end else if (sweep_valid[1 - rd][code]) begin
        wrong = !sweep_disparity_error || sweep_code_error;
      end else begin
        wrong = !sweep_code_error || sweep_disparity_error;
      end
      if (wrong) begin
        sweep_errors++;
      end
    end
    check(symbols == 536 && sweep_errors == 0, $sformatf("8b/10b decoder against the code table (%0d mismatches)", sweep_errors));
  endtask

  // sequence
  initial begin
    int seed;
    bit seen;
    int eb_before;
    int drops;
    int code_before;
    int replaced_a;
    int replaced_f;
    int link_mark;
    int falls;
    int fifth_boundary;
    int due_release;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    slip = 5'($urandom_range(0, 19));
    $display("bit slip %0d", slip);

    decoder_sweep();

    // resets
    core_cycles(40);
    core_rst_n = 1'b1;
    core_cycles(20);
    rx_rst_n = 1'b1;

    // SYNC~ handshake: held while bc_link or cfg_enable is low
    core_cycles(30 * MULTIFRAME);
    check(sync_rises == 0 && rx_sync_n === 1'b0, "SYNC~ held asserted while bc_link is low");
    check(u_dut.cgs_done === 1'b1, "code group synchronization on K28.5");
    raise_link();
    core_cycles(8 * MULTIFRAME);
    check(sync_rises == 0 && rx_sync_n === 1'b0, "SYNC~ held asserted while the lane is disabled");
    cfg_enable = 1'b1;
    wait_for(SYNC_N, 1'b1, 200, seen);
    check(seen, "SYNC~ deasserted once enabled");
    wait_for(LINK_UP, 1'b1, 7 * MULTIFRAME, seen);
    check(seen, "link up after the ILAS");
    wait_for(RUNNING, 1'b1, 2 * MULTIFRAME, seen);
    check(seen && link_starts == 0, "lane starts at a release");
    core_cycles(8);
    check(link_starts == 1 && starts == 1 && sample_errors == 0, "first data sample from entry 0 at a release");

    traffic("unscrambled", 40);
    check(u_tx.count_a > 0 && u_tx.count_f > 0, $sformatf("unscrambled: /A/ and /F/ replaced (%0d, %0d)", u_tx.count_a, u_tx.count_f));
    error_pulse("unscrambled bad character", 1'b0);
    relink_pulse("unscrambled misplaced /A/");
    core_cycles(8);
    check(link_starts == 2, "unscrambled: relink starts at the first data frame");
    traffic("unscrambled after errors", 8);

    rx_reset("unscrambled");
    core_cycles(8);
    check(link_starts == 3, "unscrambled: rejoin starts at the first data frame");
    traffic("unscrambled after rejoin", 20);

    // underflow: rx_clk stops for one multiframe
    eb_before = eb_errors;
    drops = running_drops;
    rx_pause = 32;
    core_cycles(2 * MULTIFRAME);
    check(eb_errors == eb_before + 1 && running_drops == drops + 1, "underflow gives one eb_error and stops the lane");
    check(rx_sync_n === 1'b0 || sync_falls > 0 && sync_fall_cycle > cycle - 2 * MULTIFRAME, "underflow relinks");
    wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
    check(seen, "lane restarts after underflow");
    core_cycles(8);
    check(link_starts == 4, "underflow: restart at the first data frame");
    traffic("after underflow", 16);

    // overflow: rx_clk runs a third faster and gains one multiframe. The
    // lane relinks while its clock still runs fast, so it can start early
    // and miss its due release, and a link reset brings it back.
    eb_before = eb_errors;
    drops = running_drops;
    rx_fast = 128;
    core_cycles(4 * MULTIFRAME);
    check(eb_errors > eb_before && running_drops > drops, "overflow gives eb_error and stops the lane");
    check(sync_fall_cycle > cycle - 4 * MULTIFRAME, "overflow relinks");
    rx_rst_n = 1'b0;
    #(10.0 * rx_period + 123.0);
    rx_rst_n = 1'b1;
    wait_for(RUNNING, 1'b1, 40 * MULTIFRAME, seen);
    check(seen, "lane restarts after overflow");
    core_cycles(8);
    link_mark = link_starts;
    traffic("after overflow", 16);

    // scrambled link, rejoined through bc_link as after a SYSREF move
    code_before = code_errors;
    eb_before = eb_errors;
    bc_link = 1'b0;
    core_cycles(4);
    check(rx_sync_n === 1'b0, "bc_link low asserts SYNC~");
    core_cycles(1020);
    check(link_up === 1'b0 && running === 1'b0, "bc_link low takes the link down");
    check(eb_errors == eb_before && code_errors == code_before, "bc_link low gives no error pulse");
    cfg_descramble = 1'b1;
    scramble = 1'b1;
    raise_link();
    wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
    check(seen, "scrambled: lane starts");
    core_cycles(8);
    check(link_starts == link_mark + 1, "scrambled: first data sample from entry 0 at a release");
    replaced_a = u_tx.count_a;
    replaced_f = u_tx.count_f;
    traffic("scrambled", 60);
    check(u_tx.count_a > replaced_a && u_tx.count_f > replaced_f, $sformatf("scrambled: /A/ and /F/ replaced (%0d, %0d)", u_tx.count_a - replaced_a, u_tx.count_f - replaced_f));
    error_pulse("scrambled bad character", 1'b0);
    rx_reset("scrambled");
    core_cycles(8);
    check(link_starts == link_mark + 2, "scrambled: rejoin starts at the first data frame");
    traffic("scrambled after rejoin", 20);

    // core reset in traffic
    code_before = code_errors;
    eb_before = eb_errors;
    core_rst_n = 1'b0;
    bc_link = 1'b0;
    core_cycles(2);
    check(rx_sync_n === 1'b0 && running === 1'b0 && sample_valid === 1'b0, "core reset asserts SYNC~ and stops the lane");
    core_cycles(38);
    core_rst_n = 1'b1;
    raise_link();
    wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
    check(seen, "lane rejoins after core reset");
    core_cycles(8);
    check(link_starts == link_mark + 3 && code_errors == code_before && eb_errors == eb_before, "core reset: rejoin from the first data frame, no error pulse");
    traffic("after core reset", 10);

    // release in the cycle in which bc_link rises, with SYNC~ deasserted in
    // that cycle, after a core reset that leaves the free-running multiframe
    // count at another phase there
    core_rst_n = 1'b0;
    bc_link = 1'b0;
    core_cycles(40);
    while (cycle % MULTIFRAME != 20) begin
      @(posedge core_clk);
    end
    #1;
    core_rst_n = 1'b1;
    core_cycles(8 * MULTIFRAME);
    raise_link_at_release();
    falls = sync_falls;
    wait_for(SYNC_N, 1'b1, 200, seen);
    core_cycles(2);
    check(seen && release_at_rise && sync_rise_cycle == link_rise_cycle + 1,
          $sformatf("release in the cycle in which bc_link rises, SYNC~ deasserted after it (%0d cycles)", sync_rise_cycle - link_rise_cycle));
    wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
    core_cycles(8);
    check(seen && link_starts == link_mark + 4, "release at the link-up: lane starts from the first data frame");
    check(sync_falls == falls, $sformatf("release at the link-up: no SYNC~ after the link-up (%0d)", sync_falls - falls));
    fifth_boundary = sync_rise_cycle - 1 + 5 * MULTIFRAME;
    due_release = fifth_boundary + 1 + ((RELEASE_PHASE - fifth_boundary - 1) % MULTIFRAME + MULTIFRAME) % MULTIFRAME;
    check(start_slot == due_release, $sformatf("release at the link-up: start at the due release (%0d cycles late)", start_slot - due_release));
    traffic("after a release at the link-up", 10);

    check(sync_falls >= 7 && sync_low_shortest >= 64, $sformatf("SYNC~ asserted for at least 64 cycles (%0d)", sync_low_shortest));
    $display("%0d samples, %0d starts, %0d code errors, %0d eb errors", samples, starts, code_errors, eb_errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "link test failed");
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link test timed out");
  end

endmodule
