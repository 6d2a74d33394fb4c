module bitrev_tb;

  localparam int WIDTH = cts_pkg::FFT_WIDTH;
  localparam int POINTS = cts_pkg::FFT_POINTS;
  localparam int PERIOD = cts_pkg::BLOCK_CYCLES;
  localparam int SHOWN = 4;

  // The datapath raises write_start (spectrum_start) at block cycle 542 and
  // read_start (reorder_start) at block cycle 515 of the next block, so a
  // frame is read 997 cycles after its write starts. Sample k is on
  // write_re/im in cycle write_start + 1 + k. Output m is on read_re/im in
  // cycle read_start + 3 + m: the read address runs from the cycle after
  // read_start, the macro answers one cycle later, and the output register
  // takes one more (the datapath's INVERSE_START - REORDER_START).
  localparam int READ_DELAY = 997;
  localparam int READ_LATENCY = 3;

  // Reset clears the addressing flag and each write_start flips it, so the
  // first frame is written at bitrev9(k) and the second in order.
  localparam int RESET_CYCLES = 8;
  localparam int FIRST_START = 16;
  localparam int NORMAL_FRAMES = 10;
  localparam int SCAN_FRAMES = 2;
  localparam int FRAMES = NORMAL_FRAMES + SCAN_FRAMES;
  localparam int SCAN_LEAD = 200;

  // frame contents
  localparam int RANDOM = 0;
  localparam int CONSTANT = 1;
  localparam int ALTERNATING = 2;
  localparam int SCAN = 3;
  localparam int PATTERNS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic write_start = 1'b0;
  logic read_start = 1'b0;
  logic signed [WIDTH-1:0] write_re = '0;
  logic signed [WIDTH-1:0] write_im = '0;
  logic signed [WIDTH-1:0] read_re;
  logic signed [WIDTH-1:0] read_im;

  int passed = 0;
  int failed = 0;

  // clock at +period_ns
  real period_ns;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "bitrev_tb: no +period_ns");
    end
    $display("core period %0.6f ns", period_ns);
    next_edge = 0.0;
    forever begin
      next_edge += period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  cts_bitrev_buffer #(
    .WIDTH(WIDTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .write_start(write_start),
    .write_re   (write_re),
    .write_im   (write_im),
    .read_start (read_start),
    .read_re    (read_re),
    .read_im    (read_im)
  );

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    logic [8:0] result;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      result[bit_index] = value[8 - bit_index];
    end
    return result;
  endfunction

  // The lane control raises read_start 515 cycles after a restart of its
  // block count and write_start 27 cycles after that. A rejoin during a
  // block therefore brings a frame's read 515 to 997 cycles after its
  // write_start, and a lane stopped after a write reads that frame in the
  // first block after it resumes, any time later. With +irregular each
  // normal frame gets such a read delay at random, and the next write_start
  // follows its read_start by 27 cycles as in the lane.
  localparam int SHORTEST_READ_DELAY = 515;
  localparam int LONGEST_STOP = 3000;
  localparam int WRITE_LAG = PERIOD - READ_DELAY;

  bit irregular = 1'b0;
  int write_starts [FRAMES];
  int read_starts [FRAMES];

  initial begin
    int seed;
    int at;
    irregular = $test$plusargs("irregular");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (irregular) begin
      void'($urandom(seed));
    end
    at = FIRST_START;
    for (int frame = 0; frame < FRAMES; frame++) begin
      // the test_enable frames follow a gap of one period
      if (frame == NORMAL_FRAMES) begin
        at += PERIOD;
      end
      write_starts[frame] = at;
      read_starts[frame] = at + READ_DELAY;
      if (irregular && frame < NORMAL_FRAMES) begin
        case ($urandom_range(2, 0))
          0: read_starts[frame] = at + $urandom_range(READ_DELAY - 1, SHORTEST_READ_DELAY);
          1: read_starts[frame] = at + READ_DELAY + $urandom_range(LONGEST_STOP, 1);
          default: begin
          end
        endcase
      end
      at = read_starts[frame] + WRITE_LAG;
    end
    if (irregular) begin
      for (int frame = 0; frame < NORMAL_FRAMES; frame++) begin
        $display("irregular schedule, seed %0d: frame %0d write_start at %0d, read_start %0d later", seed, frame,
                 write_starts[frame], read_starts[frame] - write_starts[frame]);
      end
    end
  end

  function automatic int write_start_cycle(input int frame);
    return write_starts[frame];
  endfunction

  function automatic int read_start_cycle(input int frame);
    return read_starts[frame];
  endfunction

  function automatic bit written_in_order(input int frame);
    return frame % 2 == 1;
  endfunction

  function automatic int frame_pattern(input int frame);
    if (frame >= NORMAL_FRAMES) begin
      return SCAN;
    end else if (frame >= NORMAL_FRAMES - 2) begin
      return ALTERNATING;
    end else if (frame >= NORMAL_FRAMES - 4) begin
      return CONSTANT;
    end
    return RANDOM;
  endfunction

  function automatic string pattern_name(input int which);
    case (which)
      RANDOM:      return "random samples";
      CONSTANT:    return "one sample held for the frame";
      ALTERNATING: return "two samples alternating";
      default:     return "random samples, test_enable high";
    endcase
  endfunction

  function automatic string order_name(input bit in_order);
    return in_order ? "written in order" : "written at bitrev9(k)";
  endfunction

  // A frame's write window is the 512 cycles after its write_start and its
  // read window the 512 cycles after its read_start. A port edge belongs to
  // the cycle that its rising edge ends. Returns -1 outside every window.
  function automatic int write_frame_of(input int cycle);
    for (int frame = 0; frame < FRAMES; frame++) begin
      if (cycle > write_start_cycle(frame) && cycle <= write_start_cycle(frame) + POINTS) begin
        return frame;
      end
    end
    return -1;
  endfunction

  function automatic int read_frame_of(input int cycle);
    for (int frame = 0; frame < FRAMES; frame++) begin
      if (cycle > read_start_cycle(frame) && cycle <= read_start_cycle(frame) + POINTS) begin
        return frame;
      end
    end
    return -1;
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

  // macro pins
  logic [1:0]  read_clock;
  logic [1:0]  write_clock;
  logic [1:0]  read_enable;
  logic [1:0]  write_enable;
  logic [6:0]  read_addr [2];
  logic [6:0]  write_addr [2];
  logic [63:0] write_mask [2];
  int          read_edges [2];
  int          write_edges [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_pins
    assign read_clock[macro] = dut.g_ram[macro].u_ram.u_ram.rclk;
    assign write_clock[macro] = dut.g_ram[macro].u_ram.u_ram.wclk;
    assign read_enable[macro] = dut.g_ram[macro].u_ram.u_ram.ren_in;
    assign write_enable[macro] = dut.g_ram[macro].u_ram.u_ram.wen_in;
    assign read_addr[macro] = dut.g_ram[macro].u_ram.u_ram.raddr_in;
    assign write_addr[macro] = dut.g_ram[macro].u_ram.u_ram.waddr_in;
    assign write_mask[macro] = dut.g_ram[macro].u_ram.u_ram.wmask_in;

    int read_count = 0;
    int write_count = 0;

    always @(posedge read_clock[macro]) begin
      read_count <= read_count + 1;
    end

    always @(posedge write_clock[macro]) begin
      write_count <= write_count + 1;
    end

    assign read_edges[macro] = read_count;
    assign write_edges[macro] = write_count;
  end

  // samples written, [frame][k]
  logic signed [WIDTH-1:0] sample_re [FRAMES][POINTS];
  logic signed [WIDTH-1:0] sample_im [FRAMES][POINTS];

  // port tallies
  int frame_write_edges [FRAMES];
  int frame_read_edges [FRAMES];
  int stray_edges = 0;
  int ordered_writes = 0;
  int mask_errors = 0;
  int shared_cycles = 0;
  int same_word_errors = 0;
  int scan_cycles = 0;
  int scan_errors = 0;
  int enable_cycles = 0;
  int read_enable_alone = 0;
  int read_edge_alone = 0;
  int write_enable_alone = 0;
  int write_edge_alone = 0;

  // data tallies, [pattern][in order]
  int data_checked [PATTERNS][2];
  int data_errors [PATTERNS][2];
  int shown = 0;

  initial begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_write_edges[frame] = 0;
      frame_read_edges[frame] = 0;
    end
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      data_checked[pattern][0] = 0;
      data_checked[pattern][1] = 0;
      data_errors[pattern][0] = 0;
      data_errors[pattern][1] = 0;
    end
  end

  // The bench samples and drives on the falling edge, so it never races
  // the gated port clocks, which rise with clk. Cycle n runs from the
  // falling edge that drives its inputs to the rising edge that takes them.
  int cycle = 0;
  int read_seen [2] = '{0, 0};
  int write_seen [2] = '{0, 0};
  logic next_read_enable [2] = '{1'b0, 1'b0};
  logic next_write_enable [2] = '{1'b0, 1'b0};
  bit last_test_enable = 1'b0;
  bit done = 1'b0;

  always @(negedge clk) begin
    int read_delta;
    int write_delta;
    bit missing;
    int frame;
    int index;
    int pattern;
    bit in_order;
    logic [8:0] source;
    logic signed [WIDTH-1:0] value_re;
    logic signed [WIDTH-1:0] value_im;

    // edges of the last rising edge, which ended cycle - 1. Edge 0 takes
    // the reset, so its port clocks follow enables that are not yet reset.
    missing = 1'b0;
    for (int macro = 0; macro < 2; macro++) begin
      read_delta = read_edges[macro] - read_seen[macro];
      write_delta = write_edges[macro] - write_seen[macro];
      read_seen[macro] = read_edges[macro];
      write_seen[macro] = write_edges[macro];

      if (cycle > 1 && last_test_enable) begin
        if (read_delta != 1 || write_delta != 1) begin
          missing = 1'b1;
        end
      end else if (cycle > 1) begin
        // enable pins against port clocks
        enable_cycles++;
        if (next_read_enable[macro] !== (read_delta != 0)) begin
          if (read_delta != 0) begin
            read_edge_alone++;
          end else begin
            read_enable_alone++;
          end
        end
        if (next_write_enable[macro] !== (write_delta != 0)) begin
          if (write_delta != 0) begin
            write_edge_alone++;
          end else begin
            write_enable_alone++;
          end
        end

        frame = write_frame_of(cycle - 1);
        if (frame >= 0) begin
          frame_write_edges[frame] += write_delta;
        end else begin
          stray_edges += write_delta;
        end
        frame = read_frame_of(cycle - 1);
        if (frame >= 0) begin
          frame_read_edges[frame] += read_delta;
        end else begin
          stray_edges += read_delta;
        end
      end
    end
    if (cycle > 1 && last_test_enable) begin
      scan_cycles++;
      scan_errors += missing ? 1 : 0;
    end

    // macro inputs of the coming edge
    for (int macro = 0; macro < 2; macro++) begin
      next_read_enable[macro] = read_enable[macro];
      next_write_enable[macro] = write_enable[macro];
      if (write_enable[macro]) begin
        frame = write_frame_of(cycle);
        if (frame >= 0 && written_in_order(frame)) begin
          ordered_writes++;
          if (write_mask[macro] !== '1) begin
            mask_errors++;
          end
        end
      end
      if (read_enable[macro] && write_enable[macro]) begin
        shared_cycles++;
        if (read_addr[macro] == write_addr[macro]) begin
          same_word_errors++;
        end
      end
    end

    // output against the model
    for (frame = 0; frame < FRAMES; frame++) begin
      index = cycle - read_start_cycle(frame) - READ_LATENCY;
      if (index >= 0 && index < POINTS) begin
        source = bitrev9(9'(index));
        pattern = frame_pattern(frame);
        in_order = written_in_order(frame);
        data_checked[pattern][in_order]++;
        if (read_re !== sample_re[frame][source] || read_im !== sample_im[frame][source]) begin
          data_errors[pattern][in_order]++;
          if (shown < SHOWN) begin
            $display("frame %0d, output %0d: %0d %0d, expected sample %0d: %0d %0d", frame, index,
                     read_re, read_im, source, sample_re[frame][source], sample_im[frame][source]);
            shown++;
          end
        end
      end
    end

    // next inputs
    rst_n = cycle >= RESET_CYCLES;
    test_enable = cycle >= write_start_cycle(NORMAL_FRAMES) - SCAN_LEAD;
    last_test_enable = test_enable;
    write_start = 1'b0;
    read_start = 1'b0;
    value_re = WIDTH'($urandom);
    value_im = WIDTH'($urandom);
    for (frame = 0; frame < FRAMES; frame++) begin
      if (cycle == write_start_cycle(frame)) begin
        write_start = 1'b1;
      end
      if (cycle == read_start_cycle(frame)) begin
        read_start = 1'b1;
      end
      index = cycle - write_start_cycle(frame) - 1;
      if (index >= 0 && index < POINTS) begin
        case (frame_pattern(frame))
          CONSTANT: begin
            value_re = WIDTH'(1000 + 77 * frame);
            value_im = WIDTH'(-2000 - 55 * frame);
          end
          ALTERNATING: begin
            value_re = index % 2 == 0 ? WIDTH'(3001 + frame) : WIDTH'(-3002 - frame);
            value_im = index % 2 == 0 ? WIDTH'(-4003 - frame) : WIDTH'(4004 + frame);
          end
          default: begin
          end
        endcase
        sample_re[frame][index] = value_re;
        sample_im[frame][index] = value_im;
      end
    end
    write_re = value_re;
    write_im = value_im;

    if (cycle == read_start_cycle(FRAMES - 1) + READ_LATENCY + POINTS + 4) begin
      done = 1'b1;
    end
    cycle++;
  end

  // results
  initial begin
    int expected_writes;
    int expected_reads;
    int frames_seen;
    int write_good;
    int read_good;
    string write_counts;
    string read_counts;

    wait (done);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int in_order = 0; in_order < 2; in_order++) begin
        report(data_checked[pattern][in_order] > 0 && data_errors[pattern][in_order] == 0,
               $sformatf("data, %s, frames %s: output m equals sample bitrev9(m) in %0d of %0d outputs",
                         pattern_name(pattern), order_name(1'(in_order)),
                         data_checked[pattern][in_order] - data_errors[pattern][in_order],
                         data_checked[pattern][in_order]));
      end
    end

    for (int in_order = 0; in_order < 2; in_order++) begin
      expected_writes = in_order != 0 ? POINTS / 2 : POINTS;
      expected_reads = in_order != 0 ? POINTS : POINTS / 2;
      frames_seen = 0;
      write_good = 0;
      read_good = 0;
      write_counts = "";
      read_counts = "";
      for (int frame = 0; frame < NORMAL_FRAMES; frame++) begin
        if (written_in_order(frame) == 1'(in_order)) begin
          frames_seen++;
          write_good += frame_write_edges[frame] == expected_writes ? 1 : 0;
          read_good += frame_read_edges[frame] == expected_reads ? 1 : 0;
          write_counts = {write_counts, $sformatf(" %0d", frame_write_edges[frame])};
          read_counts = {read_counts, $sformatf(" %0d", frame_read_edges[frame])};
        end
      end
      report(frames_seen >= 3 && write_good == frames_seen,
             $sformatf("write clocks, frames %s: %0d of %0d frames with exactly %0d edges of both macros (edges:%s)",
                       order_name(1'(in_order)), write_good, frames_seen, expected_writes, write_counts));
      report(frames_seen >= 3 && read_good == frames_seen,
             $sformatf("read clocks, frames %s: %0d of %0d frames with exactly %0d edges of both macros (edges:%s)",
                       order_name(1'(in_order)), read_good, frames_seen, expected_reads, read_counts));
    end

    report(stray_edges == 0,
           $sformatf("port clocks outside the frames' %0d-cycle windows, test_enable low: %0d edges", POINTS,
                     stray_edges));
    report(ordered_writes > 0 && mask_errors == 0,
           $sformatf("full mask on every write of a frame written in order: %0d of %0d writes",
                     ordered_writes - mask_errors, ordered_writes));
    report(same_word_errors == 0,
           $sformatf("read and write of one macro on the same word: %0d of %0d macro cycles with both enabled",
                     same_word_errors, shared_cycles));
    report(scan_cycles > 0 && scan_errors == 0,
           $sformatf("test_enable high: all four port clocks in %0d of %0d cycles",
                     scan_cycles - scan_errors, scan_cycles));
    report(enable_cycles > 0 && read_enable_alone == 0 && read_edge_alone == 0,
           $sformatf("ren_in high exactly in the cycles with a read clock edge, test_enable low: %0d of %0d macro cycles (%0d high with no edge, %0d edges with ren_in low)",
                     enable_cycles - read_enable_alone - read_edge_alone, enable_cycles, read_enable_alone,
                     read_edge_alone));
    report(enable_cycles > 0 && write_enable_alone == 0 && write_edge_alone == 0,
           $sformatf("wen_in high exactly in the cycles with a write clock edge, test_enable low: %0d of %0d macro cycles (%0d high with no edge, %0d edges with wen_in low)",
                     enable_cycles - write_enable_alone - write_edge_alone, enable_cycles, write_enable_alone,
                     write_edge_alone));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bit-reversal buffer unit test failed");
    end
    $finish;
  end

endmodule
