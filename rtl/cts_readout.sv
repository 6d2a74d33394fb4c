module cts_readout (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            start,
  input  logic [15:0]     int_length,
  input  logic [7:0]      lane_enable,
  input  logic [9:0]      cycle,
  input  logic            block_start,
  input  logic            window_valid,
  input  logic            window_phase,

  // integrators
  input  logic [7:0]      power_seen,
  input  logic [7:0][63:0] lane_word,
  output logic            accumulate,
  output logic            phase_on,
  output logic            clear,
  output logic [7:0]      drain_read,
  output logic [7:0]      sweep_address,

  // status
  output logic            clearing,
  output logic            draining,
  output logic [15:0]     dropped,
  output logic [15:0]     periods,

  // stream
  output logic [63:0]     ro_data,
  output logic            ro_valid,
  output logic            ro_last,
  input  logic            ro_ready
);

  // Powers reach the integrator input registers at cycles L+2, L+4, ...,
  // L+512, and the last write of a frame is at L+513. A frame is taken or
  // dropped two cycles before its first power, because each integrator
  // keeps a registered copy of accumulate and phase_on.
  localparam int FRAME_START = (cts_pkg::POWER_LATENCY + 2) % cts_pkg::BLOCK_CYCLES;
  localparam int FRAME_LAG = (cts_pkg::BLOCK_CYCLES - FRAME_START) % cts_pkg::BLOCK_CYCLES;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    WORDS
  } drain_state_t;

  drain_state_t state;
  logic [9:0]  frame_offset;
  logic        frame_start;
  logic        frame_end;
  logic        in_window;
  logic [2:0]  blocks_seen;
  logic        eligible;
  logic        integrate;
  logic        last_frame;
  logic [15:0] frames;
  logic [15:0] on_frames;
  logic [15:0] off_frames;
  logic [7:0]  seen;
  logic [7:0]  missed;
  logic        clear_pending;
  logic        stale_drain;
  logic [10:0] sweep;
  logic        sweep_done;
  logic        word_ready;
  logic        word_last;
  logic [2:0]  word_lane;
  logic        issue;
  logic        advance;
  logic        output_free;
  logic        drain_end;
  logic [63:0] header;

  // frame timing
  assign frame_offset = cycle + 10'(FRAME_LAG);
  assign frame_start = frame_offset == 10'd1022;
  assign frame_end = frame_offset == 10'd510;
  assign in_window = ~frame_offset[9];

  // blocks since the start, saturating at 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_seen <= 3'd0;
    end else if (start) begin
      blocks_seen <= 3'd0;
    end else if (block_start & (blocks_seen != 3'd5)) begin
      blocks_seen <= blocks_seen + 3'd1;
    end
  end

  // The first period begins with the frame of block 4. Frames that start
  // during a drain are dropped, and none is taken while the integrators are
  // cleared.
  assign eligible = frame_start & run & (blocks_seen == 3'd5) & ~clearing & ~clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integrate <= 1'b0;
      phase_on <= 1'b0;
      last_frame <= 1'b0;
      frames <= 16'd0;
      on_frames <= 16'd0;
      off_frames <= 16'd0;
      missed <= 8'd0;
      seen <= 8'd0;
      dropped <= 16'd0;
    end else if (start | ((state == HEADER) & output_free)) begin
      integrate <= 1'b0;
      last_frame <= 1'b0;
      frames <= 16'd0;
      on_frames <= 16'd0;
      off_frames <= 16'd0;
      missed <= 8'd0;
    end else begin
      seen <= frame_start ? 8'd0 : seen | power_seen;
      if (eligible & draining) begin
        dropped <= dropped + 16'd1;
      end
      if (eligible & ~draining) begin
        integrate <= window_valid;
        phase_on <= window_phase;
        last_frame <= (frames + 16'd1) == int_length;
        frames <= frames + 16'd1;
        if (window_valid & window_phase) begin
          on_frames <= on_frames + 16'd1;
        end
        if (window_valid & ~window_phase) begin
          off_frames <= off_frames + 16'd1;
        end
      end
      if (frame_end) begin
        integrate <= 1'b0;
        last_frame <= 1'b0;
        if (integrate) begin
          missed <= missed | (lane_enable & ~seen);
        end
      end
    end
  end

  assign accumulate = integrate & run;

  // drain
  assign output_free = ~ro_valid | ro_ready;
  assign advance = word_ready & output_free;
  assign issue = (state == WORDS) & ~sweep_done & ~in_window & (~word_ready | advance);
  assign drain_end = ro_valid & ro_ready & ro_last;
  assign draining = state != IDLE;
  assign header = {periods, missed, 8'd0, on_frames, off_frames};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word_ready <= 1'b0;
      word_last <= 1'b0;
      word_lane <= 3'd0;
      sweep_done <= 1'b0;
      periods <= 16'd0;
      stale_drain <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_end & last_frame & run) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (output_free) begin
            state <= WORDS;
            sweep_done <= 1'b0;
          end
        end
        default: begin
          if (issue) begin
            word_lane <= sweep[10:8];
            word_last <= sweep == 11'd2047;
            sweep_done <= sweep == 11'd2047;
          end
          word_ready <= issue | (word_ready & ~advance);
          if (drain_end) begin
            state <= IDLE;
          end
        end
      endcase
      if (start) begin
        periods <= 16'd0;
        stale_drain <= draining;
      end else if (drain_end) begin
        stale_drain <= 1'b0;
        if (~stale_drain) begin
          periods <= periods + 16'd1;
        end
      end
    end
  end

  // stream register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
    end else if ((state == HEADER) & output_free) begin
      ro_valid <= 1'b1;
      ro_last <= 1'b0;
    end else if (advance) begin
      ro_valid <= 1'b1;
      ro_last <= word_last;
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == HEADER) & output_free) begin
      ro_data <= header;
    end else if (advance) begin
      ro_data <= lane_word[word_lane];
    end
  end

  // clear after reset and at a start, once any drain has finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_pending <= 1'b0;
    end else if (clearing) begin
      if (sweep[7:0] == 8'd255) begin
        clearing <= 1'b0;
      end
    end else if (start & draining) begin
      clear_pending <= 1'b1;
    end else if (start | (clear_pending & drain_end)) begin
      clearing <= 1'b1;
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 11'd0;
    end else if ((state == HEADER) | (~clearing & ~draining)) begin
      sweep <= 11'd0;
    end else if (clearing | issue) begin
      sweep <= sweep + 11'd1;
    end
  end

  assign clear = clearing;
  assign sweep_address = sweep[7:0];

  always_comb begin
    drain_read = 8'd0;
    drain_read[sweep[10:8]] = issue;
  end

endmodule
