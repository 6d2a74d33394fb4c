module cts_fft_butterfly #(
  parameter int WIDTH = 12,
  parameter int SPAN = 256,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [8:0]              position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int PHASE_BIT = $clog2(SPAN);
  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MIN = {1'b1, {(WIDTH - 1){1'b0}}};

  // rnd(x, 1) and sat
  function automatic logic signed [WIDTH-1:0] halve(input logic signed [WIDTH+1:0] value);
    logic signed [WIDTH:0] shifted;
    shifted = value[WIDTH+1:1];
    if (shifted[WIDTH] == shifted[WIDTH-1]) begin
      return shifted[WIDTH-1:0];
    end
    return shifted[WIDTH] ? MIN : MAX;
  endfunction

  // group phase and -j
  logic second_half;
  logic rotate;

  assign second_half = position[PHASE_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate = position[PHASE_BIT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // feedback delay
  logic [2*WIDTH-1:0] feedback_in;
  logic [2*WIDTH-1:0] feedback_out;

  // the floorplan places the macros by these instance names
  if (SPAN == 256) begin : g_ram256
    cts_fft_delay_ram #(
      .DEPTH(SPAN),
      .WIDTH(2 * WIDTH)
    ) u_delay256 (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .in_data    (feedback_in),
      .out_data   (feedback_out)
    );
  end else if (SPAN == 128) begin : g_ram128
    cts_fft_delay_ram #(
      .DEPTH(SPAN),
      .WIDTH(2 * WIDTH)
    ) u_delay128 (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .in_data    (feedback_in),
      .out_data   (feedback_out)
    );
  end else if (SPAN == 64) begin : g_ram64
    cts_fft_delay_ram #(
      .DEPTH(SPAN),
      .WIDTH(2 * WIDTH)
    ) u_delay64 (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .in_data    (feedback_in),
      .out_data   (feedback_out)
    );
  end else begin : g_reg
    cts_fft_delay_reg #(
      .DEPTH(SPAN),
      .WIDTH(2 * WIDTH)
    ) u_delay (
      .clk     (clk),
      .in_data (feedback_in),
      .out_data(feedback_out)
    );
  end

  // butterfly
  localparam int SUM_BITS = WIDTH + 2;
  localparam logic signed [SUM_BITS-1:0] ONE = 1;

  logic signed [WIDTH-1:0]    delayed_re;
  logic signed [WIDTH-1:0]    delayed_im;
  logic signed [SUM_BITS-1:0] upper_re;
  logic signed [SUM_BITS-1:0] upper_im;
  logic signed [SUM_BITS-1:0] lower_re;
  logic signed [SUM_BITS-1:0] lower_im;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;
  logic signed [SUM_BITS-1:0] diff_re;
  logic signed [SUM_BITS-1:0] diff_im;

  assign delayed_re = feedback_out[WIDTH-1:0];
  assign delayed_im = feedback_out[2*WIDTH-1:WIDTH];
  assign upper_re = SUM_BITS'(delayed_re);
  assign upper_im = SUM_BITS'(delayed_im);
  assign lower_re = SUM_BITS'(in_re);
  assign lower_im = SUM_BITS'(in_im);

  // -j on the lower input is folded into the adders, so -in_re is never
  // limited to WIDTH bits
  always_comb begin
    if (rotate) begin
      sum_re = upper_re + lower_im + ONE;
      sum_im = upper_im - lower_re + ONE;
      diff_re = upper_re - lower_im + ONE;
      diff_im = upper_im + lower_re + ONE;
    end else begin
      sum_re = upper_re + lower_re + ONE;
      sum_im = upper_im + lower_im + ONE;
      diff_re = upper_re - lower_re + ONE;
      diff_im = upper_im - lower_im + ONE;
    end
  end

  always_comb begin
    if (second_half) begin
      feedback_in = {halve(diff_im), halve(diff_re)};
    end else begin
      feedback_in = {in_im, in_re};
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= halve(sum_re);
      out_im <= halve(sum_im);
    end else begin
      out_re <= delayed_re;
      out_im <= delayed_im;
    end
  end

endmodule
