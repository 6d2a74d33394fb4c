module cts_lane_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bc_block,
  input  logic       sample_valid,
  input  logic       link_up,
  input  logic       eb_error,
  output logic       running,
  output logic [9:0] cycle,
  output logic       block_parity,
  output logic       fft_start,
  output logic       fft_inverse,
  output logic       reorder_start,
  output logic       spectrum_start,
  output logic       power_start,
  output logic       frame_valid
);

  import cts_pkg::*;

  // strobe cycles of the block count. fft_start goes with sample 0 of a
  // frame, the other strobes lead their unit's first sample by one cycle.
  localparam int FORWARD_START = CHIRP_OFFSET + 3;
  localparam int INVERSE_START = FORWARD_START + FFT_POINTS;
  localparam int REORDER_START = INVERSE_START - 3;
  localparam int SPECTRUM_START = FORWARD_START + FFT_LATENCY + 2;
  localparam int POWER_START = FORWARD_START + FFT_LATENCY - FFT_POINTS;
  localparam logic [1:0] SAMPLE_PHASE = 2'(LINK_READ_LATENCY);

  // block count
  // cycle holds the block cycle number from cycle 1 of the first block on.
  // In cycle 0 of the first block it is stale, so nothing is decoded there.
  logic       recurring;
  logic       sample_due;
  logic       fault;
  logic       block_good;
  logic [3:0] good_history;

  assign recurring = running && cycle == 10'd0;
  assign sample_due = cycle[1:0] == SAMPLE_PHASE && !bc_block;
  assign fault = !link_up || eb_error || sample_valid != sample_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 10'd0;
      block_parity <= 1'b0;
      block_good <= 1'b0;
      good_history <= 4'd0;
    end else if (bc_block) begin
      running <= 1'b1;
      cycle <= 10'd1;
      block_good <= !fault;
      if (recurring) begin
        good_history <= {good_history[2:0], block_good};
      end else begin
        good_history <= 4'd0;
      end
    end else if (recurring) begin
      // bc_block missing: stop, and forget the blocks counted so far
      running <= 1'b0;
      block_good <= 1'b0;
      good_history <= 4'd0;
    end else if (running) begin
      cycle <= cycle + 10'd1;
      if (fault) begin
        block_good <= 1'b0;
      end
      if (cycle == 10'd1023) begin
        block_parity <= !block_parity;
      end
    end
  end

  // the power frame of block b belongs to window b-2, made of blocks b-4 and b-3
  assign frame_valid = good_history[3] && good_history[2];

  // frame strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_start <= 1'b0;
      fft_inverse <= 1'b0;
      reorder_start <= 1'b0;
      spectrum_start <= 1'b0;
      power_start <= 1'b0;
    end else begin
      fft_start <= running && (cycle == 10'(FORWARD_START - 1) || cycle == 10'(INVERSE_START - 1));
      reorder_start <= running && cycle == 10'(REORDER_START - 1);
      spectrum_start <= running && cycle == 10'(SPECTRUM_START - 1);
      power_start <= running && cycle == 10'(POWER_START - 1);
      if (running && cycle == 10'(FORWARD_START - 1)) begin
        fft_inverse <= 1'b0;
      end else if (running && cycle == 10'(INVERSE_START - 1)) begin
        fft_inverse <= 1'b1;
      end
    end
  end

endmodule
