module link_tx_model (
  input  logic        clk,
  input  logic        sync_n,
  input  logic        scramble,
  input  logic [4:0]  slip,
  input  logic        inject_bad,
  input  logic        inject_misplaced,
  output logic [19:0] rx_data
);

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  typedef enum int {
    TX_CGS,
    TX_WAIT,
    TX_ILAS,
    TX_DATA
  } tx_state_t;

  // read by the testbench
  tx_state_t   state = TX_CGS;
  // The multiframe clock leads the receiver's by about 63 core cycles.
  int unsigned frame = 16;
  int unsigned first_data_frame = 0;
  int unsigned data_starts = 0;
  int unsigned count_a = 0;
  int unsigned count_f = 0;
  logic [7:0]  im_log [256];
  logic        corrupt_log [256];

  logic        sync_seen1 = 1'b0;
  logic        sync_seen2 = 1'b0;
  logic        rd = 1'b0;
  logic [14:0] history = 15'd0;
  logic [7:0]  last_im = 8'd0;
  logic        last_control = 1'b1;
  logic        corrupt_next = 1'b0;
  logic        bad_pending = 1'b0;
  logic        misplaced_pending = 1'b0;
  logic [19:0] word_last = 20'd0;
  int unsigned ilas_frame = 0;

  // self-synchronous scrambler over {re, im}, bit 15 first. With force_last
  // set, the data of the last octet is chosen to scramble to target.
  task automatic scramble_frame(inout logic [15:0] data, input logic force_last, input logic [7:0] target, output logic [15:0] line);
    logic [30:0] stream;
    stream = {history, 16'd0};
    for (int j = 15; j >= 0; j--) begin
      if (force_last && j < 8) begin
        stream[j] = target[j];
        data[j] = stream[j] ^ stream[j + 14] ^ stream[j + 15];
      end else begin
        stream[j] = data[j] ^ stream[j + 14] ^ stream[j + 15];
      end
    end
    history = stream[14:0];
    line = stream[15:0];
  endtask

  function automatic logic [9:0] line_order(input logic [9:0] symbol);
    for (int b = 0; b < 10; b++) begin
      line_order[b] = symbol[9 - b];
    end
  endfunction

  always @(posedge clk) begin
    logic [7:0]  octet0;
    logic [7:0]  octet1;
    logic        control0;
    logic        control1;
    logic [15:0] data;
    logic [15:0] line;
    logic [9:0]  symbol0;
    logic [9:0]  symbol1;
    logic [19:0] word;
    logic [39:0] pair;
    int unsigned position;
    int unsigned multiframe;
    logic        bad;
    logic        misplaced;

    // injections wait for a frame they can go into
    bad_pending = bad_pending || inject_bad;
    misplaced_pending = misplaced_pending || inject_misplaced;

    sync_seen2 = sync_seen1;
    sync_seen1 = sync_n;
    // one frame per cycle, LMFC every 32 frames
    position = frame % 32;

    if (!sync_seen2) begin
      state = TX_CGS;
    end else if (state == TX_CGS) begin
      state = TX_WAIT;
    end
    if (state == TX_WAIT && position == 0) begin
      state = TX_ILAS;
      ilas_frame = 0;
    end

    control0 = 1'b0;
    control1 = 1'b0;
    bad = 1'b0;
    misplaced = 1'b0;
    case (state)
      TX_CGS, TX_WAIT: begin
        octet0 = K28_5;
        octet1 = K28_5;
        control0 = 1'b1;
        control1 = 1'b1;
      end
      TX_ILAS: begin
        multiframe = ilas_frame / 32;
        octet0 = 8'(ilas_frame * 2);
        octet1 = 8'(ilas_frame * 2 + 1);
        if (position == 0) begin
          octet0 = K28_0;
          control0 = 1'b1;
        end
        if (position == 0 && multiframe == 1) begin
          octet1 = K28_4;
          control1 = 1'b1;
        end
        if (position == 31) begin
          octet1 = K28_3;
          control1 = 1'b1;
        end
        ilas_frame++;
        if (ilas_frame == 128) begin
          state = TX_DATA;
          first_data_frame = frame + 1;
          data_starts++;
          history = 15'h7F80;
          last_control = 1'b1;
        end
      end
      default: begin
        // sample: real part is the frame number, so the order can be read back
        data[15:8] = 8'(frame);
        if (scramble) begin
          data[7:0] = 8'($urandom);
          scramble_frame(data, position == 31 && frame % 64 < 32 || (position == 9 || position == 20) && frame % 96 < 32,
                         position == 31 ? K28_3 : K28_7, line);
          octet0 = line[15:8];
          octet1 = line[7:0];
          if (position == 31 && octet1 == K28_3) begin
            control1 = 1'b1;
            count_a++;
          end else if (position != 31 && octet1 == K28_7) begin
            control1 = 1'b1;
            count_f++;
          end
        end else begin
          data[7:0] = ($urandom % 2 == 0) ? last_im : 8'($urandom);
          octet0 = data[15:8];
          octet1 = data[7:0];
          if (position == 31 && octet1 == last_im) begin
            octet1 = K28_3;
            control1 = 1'b1;
            count_a++;
          end else if (position != 31 && octet1 == last_im && !last_control) begin
            octet1 = K28_7;
            control1 = 1'b1;
            count_f++;
          end
          misplaced = misplaced_pending && position != 30 && position != 31 && position != 0 && !control1;
          if (misplaced) begin
            octet1 = K28_3;
            control1 = 1'b1;
            misplaced_pending = 1'b0;
          end
          last_im = data[7:0];
          last_control = control1;
        end
        im_log[8'(frame)] = data[7:0];
        corrupt_log[8'(frame)] = corrupt_next || misplaced;
        corrupt_next = 1'b0;
        bad = bad_pending;
        if (bad) begin
          corrupt_log[8'(frame)] = 1'b1;
          corrupt_next = scramble;
          bad_pending = 1'b0;
        end
      end
    endcase

    {rd, symbol0} = link_coding_pkg::encode(octet0, control0, rd);
    if (bad) begin
      // outside the table, leaving the running disparity as it was
      symbol0 = rd ? 10'b0000001111 : 10'b1111110000;
    end
    {rd, symbol1} = link_coding_pkg::encode(octet1, control1, rd);

    word = {line_order(symbol1), line_order(symbol0)};
    pair = {word, word_last};
    word_last = word;
    rx_data <= pair[6'(slip) +: 20];
    frame++;
  end

endmodule
