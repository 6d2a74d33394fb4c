module cts_sequencer_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       seq_phase,
  input  logic       seq_blank,
  input  logic [9:0] seq_delay,
  input  logic [9:0] cycle,
  output logic       window_valid,
  output logic       window_phase
);

  logic       phase;
  logic       blank;
  logic [9:0] boundary_cycle;
  logic       boundary;
  logic       first_phase;
  logic       blank_seen;
  logic       phase_changed;
  logic       last_good;
  logic       last_phase;
  logic [3:0] good_history;
  logic [3:0] phase_history;

  // port registers
  always_ff @(posedge clk) begin
    phase <= seq_phase;
    blank <= seq_blank;
  end

  // Rather than delaying the inputs by SEQ_DELAY, the block boundary used to
  // collect them is moved SEQ_DELAY cycles earlier. The extra cycle is the
  // port register.
  always_ff @(posedge clk) begin
    boundary_cycle <= 10'd1 - seq_delay;
  end

  assign boundary = cycle == boundary_cycle;

  // per-block flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_phase <= 1'b0;
      blank_seen <= 1'b1;
      phase_changed <= 1'b0;
      last_good <= 1'b0;
      last_phase <= 1'b0;
    end else if (boundary) begin
      last_good <= ~blank_seen & ~phase_changed;
      last_phase <= first_phase;
      first_phase <= phase;
      blank_seen <= blank;
      phase_changed <= 1'b0;
    end else begin
      blank_seen <= blank_seen | blank;
      phase_changed <= phase_changed | (phase != first_phase);
    end
  end

  // The flags of block n are complete by cycle 2 of block n+1 for every
  // SEQ_DELAY, so the history moves on there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_history <= 4'd0;
      phase_history <= 4'd0;
    end else if (cycle == 10'd2) begin
      good_history <= {good_history[2:0], last_good};
      phase_history <= {phase_history[2:0], last_phase};
    end
  end

  // window of blocks m-4 and m-3, integrated in block m
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_phase <= 1'b0;
    end else if (cycle == 10'd3) begin
      window_valid <= good_history[3] & good_history[2] & (phase_history[3] == phase_history[2]);
      window_phase <= phase_history[2];
    end
  end

endmodule
