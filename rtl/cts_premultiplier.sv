module cts_premultiplier #(
  parameter int WIDTH = cts_pkg::FFT_WIDTH
) (
  input  logic                    clk,
  input  logic signed [7:0]       sample_re,
  input  logic signed [7:0]       sample_im,
  input  logic [31:0]             coef,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int SHIFT = 24 - WIDTH;
  localparam int SUM_WIDTH = 25;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MIN = {1'b1, {(WIDTH - 1){1'b0}}};

  function automatic logic signed [WIDTH-1:0] limit(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] shifted;
    shifted = value >>> SHIFT;
    if (shifted > SUM_WIDTH'(MAX)) begin
      return MAX;
    end
    if (shifted < SUM_WIDTH'(MIN)) begin
      return MIN;
    end
    return shifted[WIDTH-1:0];
  endfunction

  // coefficient register, next to the multipliers
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;

  always_ff @(posedge clk) begin
    coef_re <= coef[15:0];
    coef_im <= coef[31:16];
  end

  // products
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;

  always_ff @(posedge clk) begin
    product_rr <= sample_re * coef_re;
    product_ii <= sample_im * coef_im;
    product_ri <= sample_re * coef_im;
    product_ir <= sample_im * coef_re;
  end

  // sums, rounding and saturation
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign sum_re = SUM_WIDTH'(product_rr) - SUM_WIDTH'(product_ii) + HALF;
  assign sum_im = SUM_WIDTH'(product_ri) + SUM_WIDTH'(product_ir) + HALF;

  always_ff @(posedge clk) begin
    out_re <= limit(sum_re);
    out_im <= limit(sum_im);
  end

endmodule
