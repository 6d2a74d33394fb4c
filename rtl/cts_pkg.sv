package cts_pkg;

  // datapath widths
  localparam int SAMPLE_WIDTH = 8;
  localparam int COEF_WIDTH = 16;
  localparam int FFT_WIDTH = 14;
  localparam int TWIDDLE_WIDTH = FFT_WIDTH + 2;
  localparam int POWER_WIDTH = 24;
  // the spectrum multiplier keeps a gain of 16 so that noise stays above
  // the rounding floor of the inverse pass
  localparam int SPECTRUM_SHIFT = 11;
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
  // LINK_READ_LATENCY: read slot to sample_valid at the link output (1 to 3)
  localparam int LINK_READ_LATENCY = 2;

  // lane schedule, in cycles from bc_block at the lane pins
  // CHIRP_OFFSET may be 2 to 4, so that the overlap-save buffer reads the
  // first word of a window before the block's first sample lands in it
  localparam int CHIRP_OFFSET = 3;
  localparam int SPEC_OFFSET = CHIRP_OFFSET + FFT_LATENCY + 2;
  localparam int POWER_LATENCY = CHIRP_OFFSET + FFT_LATENCY - 505;

endpackage
