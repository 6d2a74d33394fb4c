package cts_pkg;

  // datapath widths
  localparam int SAMPLE_WIDTH = 8;
  localparam int COEF_WIDTH = 16;
  localparam int FFT_WIDTH = 12;
  localparam int TWIDDLE_WIDTH = FFT_WIDTH + 2;
  localparam int POWER_WIDTH = 24;
  localparam int SUM_WIDTH = 32;

  // block structure
  localparam int FFT_POINTS = 512;
  localparam int BLOCK_CYCLES = 1024;
  localparam int CHANNELS = 256;
  localparam int LANES = 8;
  localparam int SAMPLE_SLOT = 4;
  localparam int MULTIFRAME_CYCLES = 128;
  localparam int EB_ENTRIES = 32;

  // pipeline latencies, in core cycles
  // FFT_LATENCY: first input sample of a frame to first output sample
  localparam int FFT_LATENCY = 534;

endpackage
