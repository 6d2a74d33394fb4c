module delay_ram_tb;

  parameter int WIDTH = 2 * cts_pkg::FFT_WIDTH;

  localparam int LINES = 3;
  localparam int HISTORY = 512;
  localparam int SHOWN = 4;
  localparam int LONGEST_HOLD = 40;

  localparam int RESET_CYCLES = 8;
  localparam int RANDOM_CYCLES = 6144;
  localparam int HELD_CYCLES = 6144;
  localparam int RESTART_CYCLES = 2048;
  localparam int SCAN_CYCLES = 1024;

  // input phases
  localparam int RANDOM = 0;
  localparam int HELD = 1;
  localparam int RESTART = 2;
  localparam int SCAN = 3;
  localparam int PHASES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  int phase = RANDOM;
  logic done = 1'b0;

  int passed = 0;
  int failed = 0;
  int reported = 0;

  // clock at +period_ns
  real period_ns;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "delay_ram_tb: no +period_ns");
    end
    $display("core period %0.6f ns", period_ns);
    next_edge = 0.0;
    forever begin
      next_edge += period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  function automatic string phase_name(input int which);
    case (which)
      RANDOM:  return "random input";
      HELD:    return "input held for 1 to 40 cycles";
      RESTART: return "random input after a second reset";
      default: return "random input, test_enable high";
    endcase
  endfunction

  function automatic void report(input bit ok, input string text);
    if (ok) begin
      $display("pass: %s", text);
      passed++;
    end else begin
      $display("FAIL: %s", text);
      failed++;
    end
  endfunction

  for (genvar line = 0; line < LINES; line++) begin : g_line
    localparam int DEPTH = 256 >> line;
    localparam int HALF = DEPTH / 2;

    logic [WIDTH-1:0] in_data = '0;
    logic [WIDTH-1:0] out_data;

    cts_fft_delay_ram #(
      .DEPTH(DEPTH),
      .WIDTH(WIDTH)
    ) dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .in_data    (in_data),
      .out_data   (out_data)
    );

    // macro pins
    logic        read_clock;
    logic        write_clock;
    logic        read_enable;
    logic        write_enable;
    logic [6:0]  read_addr;
    logic [6:0]  write_addr;
    logic [63:0] write_mask;

    if (DEPTH == 256) begin : g_macro128
      assign read_clock = dut.g_ram128.u_ram.u_ram.rclk;
      assign write_clock = dut.g_ram128.u_ram.u_ram.wclk;
      assign read_enable = dut.g_ram128.u_ram.u_ram.ren_in;
      assign write_enable = dut.g_ram128.u_ram.u_ram.wen_in;
      assign read_addr = dut.g_ram128.u_ram.u_ram.raddr_in;
      assign write_addr = dut.g_ram128.u_ram.u_ram.waddr_in;
      assign write_mask = dut.g_ram128.u_ram.u_ram.wmask_in;
    end else begin : g_macro64
      assign read_clock = dut.g_ram64.u_ram.u_ram.rclk;
      assign write_clock = dut.g_ram64.u_ram.u_ram.wclk;
      assign read_enable = dut.g_ram64.u_ram.u_ram.ren_in;
      assign write_enable = dut.g_ram64.u_ram.u_ram.wen_in;
      assign read_addr = {1'b0, dut.g_ram64.u_ram.u_ram.raddr_in};
      assign write_addr = {1'b0, dut.g_ram64.u_ram.u_ram.waddr_in};
      assign write_mask = dut.g_ram64.u_ram.u_ram.wmask_in;
    end

    // port clock edges
    int read_edges = 0;
    int write_edges = 0;

    always @(posedge read_clock) begin
      read_edges <= read_edges + 1;
    end

    always @(posedge write_clock) begin
      write_edges <= write_edges + 1;
    end

    // inputs so far
    logic [WIDTH-1:0] history [HISTORY];
    int history_phase [HISTORY];
    int cycle = 0;
    int release_cycle = -1;
    int hold_left = 0;

    // the macro as the next clock edge finds it
    bit          next_running = 1'b0;
    bit          next_scan = 1'b0;
    bit          next_checked = 1'b0;
    logic        next_read_enable = 1'b0;
    logic        next_write_enable = 1'b0;
    logic [6:0]  next_read_addr = '0;
    logic [6:0]  next_write_addr = '0;
    logic [63:0] next_write_mask = '0;

    // running tallies
    int read_seen = 0;
    int write_seen = 0;
    bit read_before = 1'b0;
    bit write_before = 1'b0;
    int running_cycles = 0;
    int window_reads = 0;
    int window_writes = 0;
    bit [127:0] words_read = '0;
    bit [127:0] words_written = '0;

    // results
    int data_checked [PHASES];
    int data_errors [PHASES];
    int shown = 0;
    int windows = 0;
    int read_edges_total = 0;
    int write_edges_total = 0;
    int running_total = 0;
    int read_count_errors = 0;
    int write_count_errors = 0;
    int read_back_to_back = 0;
    int write_back_to_back = 0;
    int shared_cycles = 0;
    int same_word_errors = 0;
    int spread_errors = 0;
    int writes_checked = 0;
    int mask_errors = 0;
    int scan_cycles = 0;
    int scan_errors = 0;
    int enable_cycles = 0;
    int read_enable_alone = 0;
    int read_edge_alone = 0;
    int write_enable_alone = 0;
    int write_edge_alone = 0;

    initial begin
      for (int p = 0; p < PHASES; p++) begin
        data_checked[p] = 0;
        data_errors[p] = 0;
      end
    end

    // The bench samples and drives on the falling edge, so it never races
    // the gated port clocks, which rise with clk.
    always @(negedge clk) begin
      int read_delta;
      int write_delta;
      bit read_now;
      bit write_now;
      int slot;

      // what the last edge clocked
      read_delta = read_edges - read_seen;
      write_delta = write_edges - write_seen;
      read_seen = read_edges;
      write_seen = write_edges;
      read_now = read_delta != 0;
      write_now = write_delta != 0;

      // The macro's enable pins must follow its port clocks. An enable pin
      // held high while its gate is shut changes no data but costs power.
      if (next_checked) begin
        enable_cycles++;
        if (next_read_enable !== read_now) begin
          if (read_now) begin
            read_edge_alone++;
          end else begin
            read_enable_alone++;
          end
        end
        if (next_write_enable !== write_now) begin
          if (write_now) begin
            write_edge_alone++;
          end else begin
            write_enable_alone++;
          end
        end
      end

      // port clocks in normal running
      if (next_running) begin
        running_cycles++;
        running_total++;
        read_edges_total += read_delta;
        write_edges_total += write_delta;
        window_reads += read_delta;
        window_writes += write_delta;
        if (read_now && read_before) begin
          read_back_to_back++;
        end
        if (write_now && write_before) begin
          write_back_to_back++;
        end
        read_before = read_now;
        write_before = write_now;
        if (read_now) begin
          words_read[next_read_addr] = 1'b1;
        end
        if (write_now) begin
          words_written[next_write_addr] = 1'b1;
          writes_checked++;
          if ($countones(next_write_mask) < 2 * WIDTH) begin
            mask_errors++;
          end
        end
        if (running_cycles % DEPTH == 0) begin
          windows++;
          if (window_reads != HALF) begin
            read_count_errors++;
          end
          if (window_writes != HALF) begin
            write_count_errors++;
          end
          if ($countones(words_read) != HALF || $countones(words_written) != HALF) begin
            spread_errors++;
          end
          window_reads = 0;
          window_writes = 0;
          words_read = '0;
          words_written = '0;
        end
      end else begin
        running_cycles = 0;
        window_reads = 0;
        window_writes = 0;
        words_read = '0;
        words_written = '0;
        read_before = 1'b0;
        write_before = 1'b0;
      end

      // scan case
      if (next_scan) begin
        scan_cycles++;
        if (read_delta != 1 || write_delta != 1) begin
          scan_errors++;
        end
      end

      // one word per port and cycle
      if ((next_running || next_scan) && read_now && write_now && next_read_enable && next_write_enable) begin
        shared_cycles++;
        if (next_read_addr == next_write_addr) begin
          same_word_errors++;
        end
      end

      // output against the input of DEPTH cycles before
      if (!rst_n) begin
        release_cycle = -1;
      end else if (release_cycle < 0) begin
        release_cycle = cycle;
      end
      if (release_cycle >= 0 && cycle - release_cycle >= DEPTH) begin
        slot = (cycle - DEPTH) % HISTORY;
        data_checked[history_phase[slot]]++;
        if (out_data !== history[slot]) begin
          data_errors[history_phase[slot]]++;
          if (shown < SHOWN) begin
            $display("%0d-sample line, cycle %0d after reset: out_data %h, expected %h", DEPTH,
                     cycle - release_cycle, out_data, history[slot]);
            shown++;
          end
        end
      end

      // next input
      if (phase == HELD) begin
        if (hold_left == 0) begin
          in_data = WIDTH'($urandom);
          hold_left = $urandom_range(LONGEST_HOLD, 1);
        end
        hold_left--;
      end else begin
        in_data = WIDTH'($urandom);
      end
      history[cycle % HISTORY] = in_data;
      history_phase[cycle % HISTORY] = phase;

      // inputs of the coming edge
      next_checked = !test_enable;
      next_running = rst_n && !test_enable;
      next_scan = rst_n && test_enable;
      next_read_enable = read_enable;
      next_write_enable = write_enable;
      next_read_addr = read_addr;
      next_write_addr = write_addr;
      next_write_mask = write_mask;
      cycle++;
    end

    // results of this line
    initial begin
      string name;
      wait (done && reported == line);
      name = $sformatf("%0d-sample line", DEPTH);

      for (int p = 0; p < PHASES; p++) begin
        report(data_checked[p] > 0 && data_errors[p] == 0,
               $sformatf("%s, %s: out_data equals in_data of %0d cycles before in %0d of %0d cycles, checked from cycle %0d after reset",
                         name, phase_name(p), DEPTH, data_checked[p] - data_errors[p], data_checked[p], DEPTH));
      end

      report(windows > 0 && read_count_errors == 0,
             $sformatf("%s, read clock: %0d edges in %0d running cycles, %0d of %0d periods with exactly %0d",
                       name, read_edges_total, running_total, windows - read_count_errors, windows, HALF));
      report(windows > 0 && write_count_errors == 0,
             $sformatf("%s, write clock: %0d edges in %0d running cycles, %0d of %0d periods with exactly %0d",
                       name, write_edges_total, running_total, windows - write_count_errors, windows, HALF));
      report(running_total > 0 && read_back_to_back == 0,
             $sformatf("%s, read clock in two cycles in a row: %0d times", name, read_back_to_back));
      report(running_total > 0 && write_back_to_back == 0,
             $sformatf("%s, write clock in two cycles in a row: %0d times", name, write_back_to_back));
      report(windows > 0 && spread_errors == 0,
             $sformatf("%s, each of %0d words read once and written once a period: %0d of %0d periods",
                       name, HALF, windows - spread_errors, windows));
      report(writes_checked > 0 && mask_errors == 0,
             $sformatf("%s, every write stores two samples (mask of %0d bits or more): %0d of %0d writes",
                       name, 2 * WIDTH, writes_checked - mask_errors, writes_checked));
      report(same_word_errors == 0,
             $sformatf("%s, read and write of one cycle on the same word: %0d of %0d cycles with both",
                       name, same_word_errors, shared_cycles));
      report(scan_cycles > 0 && scan_errors == 0,
             $sformatf("%s, test_enable high: both port clocks in %0d of %0d cycles",
                       name, scan_cycles - scan_errors, scan_cycles));
      report(enable_cycles > 0 && read_enable_alone == 0 && read_edge_alone == 0,
             $sformatf("%s, ren_in high exactly in the cycles with a read clock edge, test_enable low: %0d of %0d cycles (%0d high with no edge, %0d edges with ren_in low)",
                       name, enable_cycles - read_enable_alone - read_edge_alone, enable_cycles,
                       read_enable_alone, read_edge_alone));
      report(enable_cycles > 0 && write_enable_alone == 0 && write_edge_alone == 0,
             $sformatf("%s, wen_in high exactly in the cycles with a write clock edge, test_enable low: %0d of %0d cycles (%0d high with no edge, %0d edges with wen_in low)",
                       name, enable_cycles - write_enable_alone - write_edge_alone, enable_cycles,
                       write_enable_alone, write_edge_alone));

      reported++;
    end
  end

  // run
  localparam int RELEASE = RESET_CYCLES;
  localparam int HELD_START = RELEASE + RANDOM_CYCLES;
  localparam int RESET_AGAIN = HELD_START + HELD_CYCLES;
  localparam int RELEASE_AGAIN = RESET_AGAIN + RESET_CYCLES;
  localparam int SCAN_START = RELEASE_AGAIN + RESTART_CYCLES;
  localparam int FINISH = SCAN_START + SCAN_CYCLES;

  int ticks = 0;

  always @(posedge clk) begin
    ticks <= ticks + 1;
    case (ticks)
      RELEASE: begin
        rst_n <= 1'b1;
      end
      HELD_START: begin
        phase <= HELD;
      end
      RESET_AGAIN: begin
        rst_n <= 1'b0;
        phase <= RESTART;
      end
      RELEASE_AGAIN: begin
        rst_n <= 1'b1;
      end
      SCAN_START: begin
        test_enable <= 1'b1;
        phase <= SCAN;
      end
      FINISH: begin
        done <= 1'b1;
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (done && reported == LINES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "delay line unit test failed");
    end
    $finish;
  end

endmodule
