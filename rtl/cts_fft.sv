module cts_fft #(
  parameter int WIDTH = cts_pkg::FFT_WIDTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    in_start,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_start,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int STAGES = 9;
  localparam int POINTS = 512;
  localparam int MULTIPLIER_LATENCY = 3;

  // cycles from the input register to the input of a stage
  function automatic int stage_offset(input int stage);
    int offset;
    offset = 0;
    for (int s = 1; s < stage; s++) begin
      offset += (1 << (STAGES - s)) + 1;
      if (s % 2 == 0) begin
        offset += MULTIPLIER_LATENCY;
      end
    end
    return offset;
  endfunction

  // in_start to out_start: input register, stages, output register
  localparam int LATENCY = 1 + stage_offset(STAGES + 1) + 1;
  localparam logic [8:0] OUT_MARK = 9'((LATENCY - 2) % POINTS);

  // input register
  logic signed [WIDTH-1:0] input_re;
  logic signed [WIDTH-1:0] input_im;

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // frame control
  // Every in_start reloads the position counters. One that comes exactly
  // 512 cycles after the last changes nothing, any other restarts the count
  // and holds out_start off until the new frame reaches the output.
  logic [8:0] in_position;
  logic       restart;
  logic       frame_live;
  logic       output_live;
  logic       in_sync;

  assign in_sync = frame_live && (in_position == 9'(POINTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_position <= '0;
      restart <= 1'b0;
      frame_live <= 1'b0;
      output_live <= 1'b0;
      out_start <= 1'b0;
    end else begin
      if (in_start) begin
        in_position <= '0;
      end else begin
        in_position <= in_position + 1'b1;
      end
      restart <= in_start;
      if (in_start) begin
        frame_live <= 1'b1;
      end
      if (in_sync) begin
        output_live <= 1'b1;
      end else if (in_start) begin
        output_live <= 1'b0;
      end
      out_start <= output_live && (in_position == OUT_MARK);
    end
  end

  // stage chain
  logic signed [WIDTH-1:0] stage_in_re  [1:STAGES];
  logic signed [WIDTH-1:0] stage_in_im  [1:STAGES];
  logic signed [WIDTH-1:0] stage_out_re [1:STAGES];
  logic signed [WIDTH-1:0] stage_out_im [1:STAGES];

  assign stage_in_re[1] = input_re;
  assign stage_in_im[1] = input_im;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int SPAN = 1 << (STAGES - stage);
    localparam int OFFSET = stage_offset(stage);
    localparam int RESTART_POSITION = (POINTS + 1 - OFFSET % POINTS) % POINTS;

    // position of the sample at the stage input, counted in as many bits as
    // the butterfly and its multiplier read
    localparam int COUNT_BITS = STAGES - stage + ((stage % 2 == 0) ? 2 : 1);

    logic [8:0] position;

    if (stage == 1) begin : g_first
      assign position = in_position;
    end else begin : g_count
      logic [COUNT_BITS-1:0] count;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= '0;
        end else if (restart) begin
          count <= COUNT_BITS'(RESTART_POSITION);
        end else begin
          count <= count + 1'b1;
        end
      end

      assign position = 9'(count);
    end

    cts_fft_butterfly #(
      .WIDTH (WIDTH),
      .SPAN  (SPAN),
      .ROTATE(stage % 2 == 0)
    ) u_butterfly (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .position   (position),
      .in_re      (stage_in_re[stage]),
      .in_im      (stage_in_im[stage]),
      .out_re     (stage_out_re[stage]),
      .out_im     (stage_out_im[stage])
    );

    if (stage < STAGES && stage % 2 == 0) begin : g_twiddle
      // the twiddle register loads one cycle before the data arrives
      localparam int LOOKUP_OFFSET = OFFSET + SPAN;
      localparam int LOOKUP_RESTART = (POINTS + 1 - LOOKUP_OFFSET % POINTS) % POINTS;

      logic [COUNT_BITS-1:0] lookup_count;
      logic [8:0]            lookup_position;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lookup_count <= '0;
        end else if (restart) begin
          lookup_count <= COUNT_BITS'(LOOKUP_RESTART);
        end else begin
          lookup_count <= lookup_count + 1'b1;
        end
      end

      assign lookup_position = 9'(lookup_count);

      cts_fft_twiddle_multiplier #(
        .WIDTH(WIDTH),
        .GROUP(4 * SPAN)
      ) u_multiplier (
        .clk          (clk),
        .next_position(lookup_position),
        .in_re        (stage_out_re[stage]),
        .in_im        (stage_out_im[stage]),
        .out_re       (stage_in_re[stage+1]),
        .out_im       (stage_in_im[stage+1])
      );
    end else if (stage < STAGES) begin : g_direct
      assign stage_in_re[stage+1] = stage_out_re[stage];
      assign stage_in_im[stage+1] = stage_out_im[stage];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    out_re <= stage_out_re[STAGES];
    out_im <= stage_out_im[STAGES];
  end

endmodule
