module cts_fft_twiddle_multiplier #(
  parameter int WIDTH = 12,
  parameter int GROUP = 512
) (
  input  logic                    clk,
  input  logic [8:0]              next_position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int TWIDDLE_WIDTH = WIDTH + 2;
  localparam int INDEX_BITS = $clog2(GROUP);

  // Each twiddle is split into an unsigned low part and a signed high part,
  // and the eight short products are registered apart. The first stage then
  // holds no adder tree deeper than one product.
  localparam int LOW_BITS = TWIDDLE_WIDTH / 2;
  localparam int HIGH_BITS = TWIDDLE_WIDTH - LOW_BITS;
  localparam int LOW_PRODUCT_BITS = WIDTH + LOW_BITS;
  localparam int HIGH_PRODUCT_BITS = WIDTH + HIGH_BITS - 1;
  localparam int FULL_BITS = WIDTH + TWIDDLE_WIDTH + 1;
  localparam int SCALED_BITS = TWIDDLE_WIDTH + 1;
  localparam logic signed [FULL_BITS-1:0] HALF = 1 <<< (WIDTH - 1);
  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MIN = {1'b1, {(WIDTH - 1){1'b0}}};

  // twiddle lookup, one cycle ahead of the data
  logic signed [TWIDDLE_WIDTH-1:0] rom_re;
  logic signed [TWIDDLE_WIDTH-1:0] rom_im;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_re;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_im;

  if (GROUP == 512) begin : g_rom512
    cts_fft_twiddle_rom_512 #(
      .WIDTH(WIDTH)
    ) u_rom (
      .index     (next_position[INDEX_BITS-1:0]),
      .twiddle_re(rom_re),
      .twiddle_im(rom_im)
    );
  end else if (GROUP == 128) begin : g_rom128
    cts_fft_twiddle_rom_128 #(
      .WIDTH(WIDTH)
    ) u_rom (
      .index     (next_position[INDEX_BITS-1:0]),
      .twiddle_re(rom_re),
      .twiddle_im(rom_im)
    );
  end else if (GROUP == 32) begin : g_rom32
    cts_fft_twiddle_rom_32 #(
      .WIDTH(WIDTH)
    ) u_rom (
      .index     (next_position[INDEX_BITS-1:0]),
      .twiddle_re(rom_re),
      .twiddle_im(rom_im)
    );
  end else begin : g_rom8
    cts_fft_twiddle_rom_8 #(
      .WIDTH(WIDTH)
    ) u_rom (
      .index     (next_position[INDEX_BITS-1:0]),
      .twiddle_re(rom_re),
      .twiddle_im(rom_im)
    );
  end

  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
  end

  // stage 1: products of each part
  logic signed [LOW_BITS:0]           low_re;
  logic signed [LOW_BITS:0]           low_im;
  logic signed [HIGH_BITS-1:0]        high_re;
  logic signed [HIGH_BITS-1:0]        high_im;
  logic signed [LOW_PRODUCT_BITS-1:0]  re_by_wr_low;
  logic signed [LOW_PRODUCT_BITS-1:0]  re_by_wi_low;
  logic signed [LOW_PRODUCT_BITS-1:0]  im_by_wr_low;
  logic signed [LOW_PRODUCT_BITS-1:0]  im_by_wi_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] re_by_wr_high;
  logic signed [HIGH_PRODUCT_BITS-1:0] re_by_wi_high;
  logic signed [HIGH_PRODUCT_BITS-1:0] im_by_wr_high;
  logic signed [HIGH_PRODUCT_BITS-1:0] im_by_wi_high;

  assign low_re = {1'b0, twiddle_re[LOW_BITS-1:0]};
  assign low_im = {1'b0, twiddle_im[LOW_BITS-1:0]};
  assign high_re = twiddle_re[TWIDDLE_WIDTH-1:LOW_BITS];
  assign high_im = twiddle_im[TWIDDLE_WIDTH-1:LOW_BITS];

  always_ff @(posedge clk) begin
    re_by_wr_low <= in_re * low_re;
    re_by_wi_low <= in_re * low_im;
    im_by_wr_low <= in_im * low_re;
    im_by_wi_low <= in_im * low_im;
    re_by_wr_high <= in_re * high_re;
    re_by_wi_high <= in_re * high_im;
    im_by_wr_high <= in_im * high_re;
    im_by_wi_high <= in_im * high_im;
  end

  // stage 2: full sums, rounded and scaled
  logic signed [FULL_BITS-1:0]   real_full;
  logic signed [FULL_BITS-1:0]   imag_full;
  logic signed [SCALED_BITS-1:0] real_scaled;
  logic signed [SCALED_BITS-1:0] imag_scaled;

  assign real_full = (FULL_BITS'(re_by_wr_high) <<< LOW_BITS) - (FULL_BITS'(im_by_wi_high) <<< LOW_BITS)
                   + FULL_BITS'(re_by_wr_low) - FULL_BITS'(im_by_wi_low) + HALF;
  assign imag_full = (FULL_BITS'(re_by_wi_high) <<< LOW_BITS) + (FULL_BITS'(im_by_wr_high) <<< LOW_BITS)
                   + FULL_BITS'(re_by_wi_low) + FULL_BITS'(im_by_wr_low) + HALF;

  always_ff @(posedge clk) begin
    real_scaled <= real_full[FULL_BITS-1:WIDTH];
    imag_scaled <= imag_full[FULL_BITS-1:WIDTH];
  end

  // stage 3: limit
  function automatic logic signed [WIDTH-1:0] limit(input logic signed [SCALED_BITS-1:0] value);
    if (value > SCALED_BITS'(MAX)) begin
      return MAX;
    end
    if (value < SCALED_BITS'(MIN)) begin
      return MIN;
    end
    return value[WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= limit(real_scaled);
    out_im <= limit(imag_scaled);
  end

endmodule
