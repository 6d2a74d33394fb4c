module cts_spectrum_multiplier #(
  parameter int WIDTH = cts_pkg::FFT_WIDTH
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [31:0]             coef,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int SHIFT = cts_pkg::SPECTRUM_SHIFT;
  localparam int PART_WIDTH = WIDTH + 8;
  localparam int PRODUCT_WIDTH = WIDTH + 16;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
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
  logic signed [7:0] coef_re_high;
  logic signed [7:0] coef_im_high;
  logic signed [8:0] coef_re_low;
  logic signed [8:0] coef_im_low;

  always_ff @(posedge clk) begin
    coef_re_high <= coef[15:8];
    coef_re_low <= {1'b0, coef[7:0]};
    coef_im_high <= coef[31:24];
    coef_im_low <= {1'b0, coef[23:16]};
  end

  // partial products, the coefficient split into its signed upper byte and
  // unsigned lower byte
  logic signed [PART_WIDTH-1:0] high_rr;
  logic signed [PART_WIDTH-1:0] high_ii;
  logic signed [PART_WIDTH-1:0] high_ri;
  logic signed [PART_WIDTH-1:0] high_ir;
  logic signed [PART_WIDTH-1:0] low_rr;
  logic signed [PART_WIDTH-1:0] low_ii;
  logic signed [PART_WIDTH-1:0] low_ri;
  logic signed [PART_WIDTH-1:0] low_ir;

  always_ff @(posedge clk) begin
    high_rr <= in_re * coef_re_high;
    high_ii <= in_im * coef_im_high;
    high_ri <= in_re * coef_im_high;
    high_ir <= in_im * coef_re_high;
    low_rr <= PART_WIDTH'(in_re * coef_re_low);
    low_ii <= PART_WIDTH'(in_im * coef_im_low);
    low_ri <= PART_WIDTH'(in_re * coef_im_low);
    low_ir <= PART_WIDTH'(in_im * coef_re_low);
  end

  // full products
  logic signed [PRODUCT_WIDTH-1:0] product_rr;
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_ri;
  logic signed [PRODUCT_WIDTH-1:0] product_ir;

  always_ff @(posedge clk) begin
    product_rr <= (PRODUCT_WIDTH'(high_rr) <<< 8) + PRODUCT_WIDTH'(low_rr);
    product_ii <= (PRODUCT_WIDTH'(high_ii) <<< 8) + PRODUCT_WIDTH'(low_ii);
    product_ri <= (PRODUCT_WIDTH'(high_ri) <<< 8) + PRODUCT_WIDTH'(low_ri);
    product_ir <= (PRODUCT_WIDTH'(high_ir) <<< 8) + PRODUCT_WIDTH'(low_ir);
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
