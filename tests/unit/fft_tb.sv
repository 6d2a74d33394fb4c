module fft_tb;

  parameter int WIDTH = cts_pkg::FFT_WIDTH;

  localparam int POINTS = 512;
  localparam int MAX_FRAMES = 16;
  localparam int WARMUP = 712;
  localparam int FLUSH_FRAMES = 2;
  localparam int SHOWN = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_start = 1'b0;
  logic signed [WIDTH-1:0] in_re = '0;
  logic signed [WIDTH-1:0] in_im = '0;
  logic out_start;
  logic signed [WIDTH-1:0] out_re;
  logic signed [WIDTH-1:0] out_im;

  // clock at +period_ns
  real period_ns;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "fft_tb: no +period_ns");
    end
    $display("core period %0.6f ns", period_ns);
    next_edge = 0.0;
    forever begin
      next_edge += period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  cts_fft #(
    .WIDTH(WIDTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(1'b0),
    .in_start   (in_start),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_start  (out_start),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  // vectors
  logic [3:0]         kinds [0:MAX_FRAMES-1];
  logic [2*WIDTH-1:0] inputs [0:MAX_FRAMES*POINTS-1];
  logic [2*WIDTH-1:0] expected [0:MAX_FRAMES*POINTS-1];
  int frames;

  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      kinds[f] = 4'hf;
    end
    $readmemh("fft_frames.hex", kinds);
    $readmemh("fft_input.hex", inputs);
    $readmemh("fft_expect.hex", expected);
    frames = 0;
    while (frames < MAX_FRAMES && kinds[frames] <= 4'd1) begin
      frames++;
    end
    if (frames == 0) begin
      $fatal(1, "no frames in fft_frames.hex");
    end
  end

  // stimulus
  // A random frame of 712 samples with one in_start comes first. Its output
  // is given at the usual time, and frame 0 then restarts the count early,
  // so the output of its last 200 samples must not be marked. The swap of an
  // inverse frame is made here, as in the lane. Inputs change on the falling
  // edge.
  logic frame_zero;

  initial begin
    frame_zero = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int n = 0; n < WARMUP; n++) begin
      in_start = (n == 0);
      in_re = WIDTH'($urandom);
      in_im = WIDTH'($urandom);
      @(negedge clk);
    end

    for (int f = 0; f < frames + FLUSH_FRAMES; f++) begin
      for (int n = 0; n < POINTS; n++) begin
        logic [2*WIDTH-1:0] sample;
        sample = (f < frames) ? inputs[f*POINTS+n] : '0;
        in_start = (n == 0);
        frame_zero = (f == 0 && n == 0);
        if (f < frames && kinds[f] == 4'd1) begin
          in_re = sample[WIDTH-1:0];
          in_im = sample[2*WIDTH-1:WIDTH];
        end else begin
          in_re = sample[2*WIDTH-1:WIDTH];
          in_im = sample[WIDTH-1:0];
        end
        @(negedge clk);
      end
    end
    in_start = 1'b0;
  end

  // checker
  int cycle = 0;
  int start_cycle = -1;
  int first_out_cycle = -1;
  int out_frame = -1;
  int out_index = 0;
  int early_starts = 0;
  int late_starts = 0;
  int mismatches [0:MAX_FRAMES-1];
  bit done = 1'b0;

  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      mismatches[f] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (frame_zero) begin
      start_cycle = cycle;
    end
    if (out_start) begin
      if (start_cycle < 0) begin
        early_starts++;
      end else begin
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle;
        end else if (cycle != first_out_cycle + (out_frame + 1) * POINTS) begin
          late_starts++;
        end
        out_frame++;
        out_index = 0;
      end
    end
    if (out_frame >= 0 && out_frame < frames && out_index < POINTS) begin
      logic [2*WIDTH-1:0] want;
      logic signed [WIDTH-1:0] got_re;
      logic signed [WIDTH-1:0] got_im;
      want = expected[out_frame*POINTS+out_index];
      got_re = (kinds[out_frame] == 4'd1) ? out_im : out_re;
      got_im = (kinds[out_frame] == 4'd1) ? out_re : out_im;
      if ({got_re, got_im} !== want) begin
        if (mismatches[out_frame] < SHOWN) begin
          $display("frame %0d sample %0d: got (%0d, %0d), expected (%0d, %0d)",
                   out_frame, out_index, got_re, got_im,
                   $signed(want[2*WIDTH-1:WIDTH]), $signed(want[WIDTH-1:0]));
        end
        mismatches[out_frame]++;
      end
      out_index++;
      if (out_index == POINTS && out_frame == frames - 1) begin
        done = 1'b1;
      end
    end
  end

  // summary
  initial begin
    int passed;
    int failed;
    int latency;
    passed = 0;
    failed = 0;
    wait (done || cycle > 20 * POINTS * MAX_FRAMES);
    @(posedge clk);

    latency = first_out_cycle - start_cycle;
    if (first_out_cycle >= 0 && latency == cts_pkg::FFT_LATENCY && early_starts == 1 && late_starts == 0) begin
      $display("pass: out_start %0d cycles after in_start, every %0d cycles", latency, POINTS);
      passed++;
    end else begin
      $display("FAIL: out_start latency %0d (expected %0d), %0d before frame 0 (expected 1), %0d off the frame grid",
               latency, cts_pkg::FFT_LATENCY, early_starts, late_starts);
      failed++;
    end

    for (int f = 0; f < frames; f++) begin
      string direction;
      direction = (kinds[f] == 4'd1) ? "inverse" : "forward";
      if (!done && f >= out_frame) begin
        $display("FAIL: frame %0d (%s) not seen", f, direction);
        failed++;
      end else if (mismatches[f] == 0) begin
        $display("pass: frame %0d (%s), %0d samples", f, direction, POINTS);
        passed++;
      end else begin
        $display("FAIL: frame %0d (%s), %0d of %0d samples differ", f, direction, mismatches[f], POINTS);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fft unit test failed");
    end
    $finish;
  end

endmodule
