module cts_sysref (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sysref_captured,
  input  logic       run,
  input  logic [6:0] release_delay,
  output logic       aligned,
  output logic       relinking,
  output logic [9:0] cycle,
  output logic       edge_seen,
  output logic       edge_new_phase,
  output logic       phase_error
);

  logic       stage2;
  logic       stage3;
  logic       previous;
  logic       rising;
  logic       same_phase;
  logic       adopt;
  logic       new_phase;
  logic [6:0] multiframe;
  logic [6:0] multiframe_next;
  logic [6:0] cycle_low_next;
  logic [9:0] relink_count;

  // two stages north from the south strip
  always_ff @(posedge clk) begin
    stage2 <= sysref_captured;
    stage3 <= stage2;
  end

  // edge detection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= 1'b1;
    end else begin
      previous <= stage3;
    end
  end

  assign rising = stage3 & ~previous;

  // the edge is seen three cycles after the port, so the counter reads 3 here when the phase is unchanged
  assign same_phase = aligned & (multiframe == 7'd3);
  assign adopt = rising & (~aligned | (~same_phase & ~run));

  assign new_phase = rising & aligned & ~same_phase;

  // events to the counters, registered to keep the phase compare off their carry chains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_seen <= 1'b0;
      edge_new_phase <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      edge_seen <= rising;
      edge_new_phase <= new_phase;
      phase_error <= new_phase & run;
    end
  end

  // multiframe clock
  assign multiframe_next = adopt ? 7'd4 : multiframe + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiframe <= 7'd0;
      aligned <= 1'b0;
    end else begin
      multiframe <= multiframe_next;
      if (adopt) begin
        aligned <= 1'b1;
      end
    end
  end

  // block cycle as seen at the lane pins, zero on a release
  assign cycle_low_next = multiframe_next - release_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 10'd0;
    end else begin
      cycle[6:0] <= cycle_low_next;
      if (cycle_low_next == 7'd0) begin
        cycle[9:7] <= cycle[9:7] + 3'd1;
      end
    end
  end

  // Links are held down for 1,024 cycles after every phase is adopted, the
  // first one after reset included. Every lane then finishes code group
  // synchronization before bc_link rises, and all deassert SYNC~ together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relinking <= 1'b0;
      relink_count <= 10'd0;
    end else if (adopt) begin
      relinking <= 1'b1;
      relink_count <= 10'd0;
    end else if (relinking) begin
      relink_count <= relink_count + 10'd1;
      if (relink_count == 10'd1023) begin
        relinking <= 1'b0;
      end
    end
  end

endmodule
