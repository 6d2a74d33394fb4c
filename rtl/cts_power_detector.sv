module cts_power_detector #(
  parameter int WIDTH = cts_pkg::FFT_WIDTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    frame_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    pw_valid,
  output logic [7:0]              pw_channel,
  output logic [23:0]             pw_data
);

  import cts_pkg::*;

  localparam int SQUARE_WIDTH = 2 * WIDTH;
  localparam int EXCESS = SQUARE_WIDTH - POWER_WIDTH;

  // squares
  logic signed [SQUARE_WIDTH-1:0] square_re;
  logic signed [SQUARE_WIDTH-1:0] square_im;
  logic [SQUARE_WIDTH-1:0]        sum;

  always_ff @(posedge clk) begin
    square_re <= in_re * in_re;
    square_im <= in_im * in_im;
  end

  // a sum of two squares is below 2^(2W-1), so it fits without a carry bit
  assign sum = square_re + square_im;

  // rounding to the power width
  logic [POWER_WIDTH-1:0] power;

  if (EXCESS > 0) begin : g_round
    localparam logic [SQUARE_WIDTH-1:0] HALF = SQUARE_WIDTH'(1) << (EXCESS - 1);
    logic [SQUARE_WIDTH-EXCESS:0] rounded;

    assign rounded = (SQUARE_WIDTH + 1)'((SQUARE_WIDTH + 1)'(sum) + HALF) >> EXCESS;
    assign power = rounded[SQUARE_WIDTH-EXCESS] ? {POWER_WIDTH{1'b1}} : rounded[POWER_WIDTH-1:0];
  end else begin : g_extend
    assign power = POWER_WIDTH'(sum);
  end

  // output sequence k holds time bitrev9(k). Odd k are the upper half of the
  // window, channel bitrev9(k) - 256.
  logic       frame_running;
  logic [8:0] index;
  logic [7:0] channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
      index <= 9'd0;
    end else if (start) begin
      frame_running <= 1'b1;
      index <= 9'd0;
    end else if (frame_running) begin
      index <= index + 9'd1;
      if (index == 9'd511) begin
        frame_running <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      channel[bit_index] = index[8 - bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= frame_running && index[0] && frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    pw_channel <= channel;
    pw_data <= power;
  end

endmodule
