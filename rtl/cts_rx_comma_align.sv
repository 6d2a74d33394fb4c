module cts_rx_comma_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search,
  input  logic [19:0] rx_data,
  output logic [9:0]  symbol0,
  output logic [9:0]  symbol1
);

  // K28.5 in line order (bit 0 is a), both disparities
  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
  localparam logic [9:0] COMMA_PLUS = 10'b1010000011;

  logic [19:0] word_now;
  logic [19:0] word_last;
  logic [39:0] window;
  logic [19:0] comma_at;
  logic        comma_found;
  logic [3:0]  comma_offset;
  logic [3:0]  offset;
  logic [9:0]  line0;
  logic [9:0]  line1;

  always_ff @(posedge clk) begin
    word_now <= rx_data;
    word_last <= word_now;
  end

  assign window = {word_now, word_last};

  // comma search over every bit position of one word
  always_comb begin
    for (int p = 0; p < 20; p++) begin
      comma_at[p] = window[p +: 10] == COMMA_MINUS || window[p +: 10] == COMMA_PLUS;
    end
  end

  always_comb begin
    comma_found = 1'b0;
    comma_offset = 4'd0;
    for (int p = 19; p >= 0; p--) begin
      if (comma_at[p]) begin
        comma_found = 1'b1;
        comma_offset = 4'(p % 10);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 4'd0;
    end else if (search && comma_found) begin
      offset <= comma_offset;
    end
  end

  // character extraction, turned to abcdeifghj with a in bit 9
  assign line0 = window[6'(offset) +: 10];
  assign line1 = window[6'(offset) + 6'd10 +: 10];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 10; b++) begin
      symbol0[9 - b] <= line0[b];
      symbol1[9 - b] <= line1[b];
    end
  end

endmodule
