module cts_lane_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bc_block,
  input  logic [31:0] bc_chirp,
  input  logic [31:0] bc_spec,
  input  logic        sample_valid,
  input  logic [7:0]  sample_re,
  input  logic [7:0]  sample_im,
  input  logic        link_up,
  input  logic        eb_error,
  output logic        pw_valid,
  output logic [7:0]  pw_channel,
  output logic [23:0] pw_data
);

  import cts_pkg::*;

  localparam int W = FFT_WIDTH;

  // block schedule
  logic       running;
  logic [9:0] cycle;
  logic       block_parity;
  logic       fft_start;
  logic       fft_inverse;
  logic       reorder_start;
  logic       spectrum_start;
  logic       power_start;
  logic       frame_valid;

  cts_lane_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_block      (bc_block),
    .sample_valid  (sample_valid),
    .link_up       (link_up),
    .eb_error      (eb_error),
    .running       (running),
    .cycle         (cycle),
    .block_parity  (block_parity),
    .fft_start     (fft_start),
    .fft_inverse   (fft_inverse),
    .reorder_start (reorder_start),
    .spectrum_start(spectrum_start),
    .power_start   (power_start),
    .frame_valid   (frame_valid)
  );

  // window
  logic [7:0] window_re;
  logic [7:0] window_im;

  cts_overlap_buffer u_overlap (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .running     (running),
    .cycle       (cycle),
    .block_parity(block_parity),
    .sample_valid(sample_valid),
    .sample_re   (sample_re),
    .sample_im   (sample_im),
    .window_re   (window_re),
    .window_im   (window_im)
  );

  // chirp premultiplier
  logic signed [W-1:0] chirped_re;
  logic signed [W-1:0] chirped_im;

  cts_premultiplier #(
    .WIDTH(W)
  ) u_premultiplier (
    .clk      (clk),
    .sample_re(window_re),
    .sample_im(window_im),
    .coef     (bc_chirp),
    .out_re   (chirped_re),
    .out_im   (chirped_im)
  );

  // transform input, forward and inverse frames back to back
  // the inverse frame enters with its real and imaginary parts swapped
  logic signed [W-1:0] reordered_re;
  logic signed [W-1:0] reordered_im;
  logic signed [W-1:0] fft_in_re;
  logic signed [W-1:0] fft_in_im;
  logic signed [W-1:0] fft_out_re;
  logic signed [W-1:0] fft_out_im;

  assign fft_in_re = fft_inverse ? reordered_im : chirped_re;
  assign fft_in_im = fft_inverse ? reordered_re : chirped_im;

  cts_fft u_fft (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_start   (fft_start),
    .in_re      (fft_in_re),
    .in_im      (fft_in_im),
    .out_start  (),
    .out_re     (fft_out_re),
    .out_im     (fft_out_im)
  );

  // spectrum multiplier on the forward output
  logic signed [W-1:0] product_re;
  logic signed [W-1:0] product_im;

  cts_spectrum_multiplier #(
    .WIDTH(W)
  ) u_spectrum (
    .clk   (clk),
    .in_re (fft_out_re),
    .in_im (fft_out_im),
    .coef  (bc_spec),
    .out_re(product_re),
    .out_im(product_im)
  );

  // bit-reversal buffer, forward products to natural order
  cts_bitrev_buffer #(
    .WIDTH(W)
  ) u_bitrev (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .write_start(spectrum_start),
    .write_re   (product_re),
    .write_im   (product_im),
    .read_start (reorder_start),
    .read_re    (reordered_re),
    .read_im    (reordered_im)
  );

  // power of the inverse output, swapped back
  cts_power_detector #(
    .WIDTH(W)
  ) u_power (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (power_start),
    .frame_valid(frame_valid),
    .in_re      (fft_out_im),
    .in_im      (fft_out_re),
    .pw_valid   (pw_valid),
    .pw_channel (pw_channel),
    .pw_data    (pw_data)
  );

endmodule
