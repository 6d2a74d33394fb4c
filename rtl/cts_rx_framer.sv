module cts_rx_framer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sync_n,
  input  logic            scrambled,
  input  logic [1:0][7:0] octet,
  input  logic [1:0]      k,
  input  logic [1:0]      code_error,
  input  logic [1:0]      disparity_error,
  output logic            search,
  output logic            cgs_done,
  output logic            data_phase,
  output logic            ilas_start,
  output logic            frame_valid,
  output logic [7:0]      frame_re,
  output logic [7:0]      frame_im,
  output logic            error_event,
  output logic            align_error
);

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  typedef enum logic [1:0] {
    CGS,
    CGS_DONE,
    ILAS,
    DATA
  } state_t;

  state_t state;

  // frame alignment
  // Octet 0 of a word is the earlier one on the line. The frame boundary is
  // taken from the K28.0 that opens the ILAS, and when that is octet 1,
  // frames are formed one octet later.
  logic            phase;
  logic            phase_next;
  logic [7:0]      last_octet;
  logic            last_k;
  logic            last_code_error;
  logic            last_disparity_error;
  logic [1:0][7:0] fr_octet;
  logic [1:0]      fr_k;
  logic [1:0]      fr_code_error;
  logic [1:0]      fr_disparity_error;

  always_comb begin
    phase_next = phase;
    if (state == CGS || state == CGS_DONE) begin
      if (k[0] && octet[0] == K28_0) begin
        phase_next = 1'b0;
      end else if (k[1] && octet[1] == K28_0) begin
        phase_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    last_octet <= octet[1];
    if (phase_next) begin
      fr_octet <= {octet[0], last_octet};
    end else begin
      fr_octet <= octet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_k <= 1'b0;
      last_code_error <= 1'b0;
      last_disparity_error <= 1'b0;
      fr_k <= 2'b00;
      fr_code_error <= 2'b00;
      fr_disparity_error <= 2'b00;
    end else begin
      last_k <= k[1];
      last_code_error <= code_error[1];
      last_disparity_error <= disparity_error[1];
      if (phase_next) begin
        fr_k <= {k[0], last_k};
        fr_code_error <= {code_error[0], last_code_error};
        fr_disparity_error <= {disparity_error[0], last_disparity_error};
      end else begin
        fr_k <= k;
        fr_code_error <= code_error;
        fr_disparity_error <= disparity_error;
      end
    end
  end

  // character classes of the frame
  // K28.5 counts in code group synchronization even with a disparity error,
  // so that the running disparity can settle on the first one
  logic [1:0] fr_bad;
  logic [1:0] is_k28_5;
  logic [1:0] is_data;
  logic       first_is_k28_0;
  logic       last_is_k28_3;
  logic       last_is_k28_4;
  logic       last_is_k28_7;

  assign fr_bad = fr_code_error | fr_disparity_error;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      is_k28_5[i] = fr_k[i] && fr_octet[i] == K28_5 && !fr_code_error[i];
      is_data[i] = !fr_k[i] && !fr_bad[i];
    end
  end

  assign first_is_k28_0 = fr_k[0] && fr_octet[0] == K28_0 && !fr_bad[0];
  assign last_is_k28_3 = fr_k[1] && fr_octet[1] == K28_3 && !fr_bad[1];
  assign last_is_k28_4 = fr_k[1] && fr_octet[1] == K28_4 && !fr_bad[1];
  assign last_is_k28_7 = fr_k[1] && fr_octet[1] == K28_7 && !fr_bad[1];

  // link state
  // Only an assertion of SYNC~ after it was seen deasserted (armed) sends
  // the link back to code group synchronization. An ILAS that overtakes
  // the synchronized SYNC~ is then still taken.
  logic [2:0] comma_count;
  logic [2:0] comma_count_next;
  logic       armed;
  logic [4:0] frame_count;
  logic [1:0] multiframe_count;
  logic       frame_last;
  logic       ilas_good;
  logic       resync;

  always_comb begin
    comma_count_next = comma_count;
    for (int i = 0; i < 2; i++) begin
      if (!is_k28_5[i]) begin
        comma_count_next = 3'd0;
      end else if (comma_count_next != 3'd4) begin
        comma_count_next = comma_count_next + 3'd1;
      end
    end
  end

  assign frame_last = frame_count == 5'd31;

  always_comb begin
    if (frame_count == 5'd0) begin
      ilas_good = first_is_k28_0 && (multiframe_count == 2'd1 ? last_is_k28_4 : is_data[1]);
    end else if (frame_last) begin
      ilas_good = is_data[0] && last_is_k28_3;
    end else begin
      ilas_good = is_data[0] && is_data[1];
    end
  end

  // K28.5 before armed means the transmitter restarted on a SYNC~ pulse too
  // short to be seen here
  assign resync = (armed && sync_n == 1'b0) || (!armed && (state == ILAS || state == DATA) && is_k28_5 != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      state <= CGS;
      comma_count <= 3'd0;
      armed <= 1'b0;
      frame_count <= 5'd0;
      multiframe_count <= 2'd0;
    end else begin
      armed <= armed || (state != CGS && sync_n == 1'b1);
      frame_count <= frame_count + 5'd1;
      case (state)
        CGS: begin
          comma_count <= comma_count_next;
          if (comma_count_next == 3'd4) begin
            state <= CGS_DONE;
          end
        end
        CGS_DONE: begin
          frame_count <= 5'd1;
          multiframe_count <= 2'd0;
          if (first_is_k28_0) begin
            state <= ILAS;
          end else if (is_k28_5 != 2'b11) begin
            state <= CGS;
            comma_count <= 3'd0;
          end
        end
        ILAS: begin
          if (frame_last) begin
            multiframe_count <= multiframe_count + 2'd1;
          end
          if (!ilas_good) begin
            state <= CGS;
            comma_count <= 3'd0;
          end else if (frame_last && multiframe_count == 2'd3) begin
            state <= DATA;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign search = state == CGS;
  assign cgs_done = state != CGS;
  assign data_phase = state == DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ilas_start <= 1'b0;
    end else begin
      ilas_start <= state == CGS_DONE && first_is_k28_0 && !resync;
    end
  end

  // character replacement
  // Unscrambled, /F/ and /A/ stand for the last octet of the previous
  // frame. Scrambled, they stand for their own values 0xFC and 0x7C.
  logic       replaced;
  logic [7:0] restored;
  logic [7:0] previous_last;
  logic       misplaced;

  assign replaced = last_is_k28_7 || last_is_k28_3;
  assign restored = (replaced && !scrambled) ? previous_last : fr_octet[1];

  // alignment monitor. In the data phase a misplaced character means that
  // the line slipped, which the elastic buffer turns into a relink.
  assign misplaced = (last_is_k28_3 && !frame_last) || (last_is_k28_7 && frame_last);
  assign align_error = state == DATA && !resync && misplaced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      error_event <= 1'b0;
    end else begin
      frame_valid <= state == DATA && !resync;
      error_event <= state == DATA && !resync && (!is_data[0] || (!is_data[1] && !replaced) || misplaced);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DATA) begin
      previous_last <= restored;
    end
    frame_re <= fr_octet[0];
    frame_im <= restored;
  end

endmodule
