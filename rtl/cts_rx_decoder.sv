module cts_rx_decoder (
  input  logic [9:0] symbol,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       k,
  output logic       rd_out,
  output logic       code_error,
  output logic       disparity_error
);

  // Symbols are abcdeifghj with a in bit 9, and a running disparity of 1 is
  // positive. The character is decoded from its sub-blocks and encoded again
  // with both disparities. A symbol that matches neither is outside the
  // table, and one that matches only the other disparity is a disparity error.

  function automatic logic [5:0] six_minus(input logic [4:0] x);
    case (x)
      5'd0:    six_minus = 6'b100111;
      5'd1:    six_minus = 6'b011101;
      5'd2:    six_minus = 6'b101101;
      5'd3:    six_minus = 6'b110001;
      5'd4:    six_minus = 6'b110101;
      5'd5:    six_minus = 6'b101001;
      5'd6:    six_minus = 6'b011001;
      5'd7:    six_minus = 6'b111000;
      5'd8:    six_minus = 6'b111001;
      5'd9:    six_minus = 6'b100101;
      5'd10:   six_minus = 6'b010101;
      5'd11:   six_minus = 6'b110100;
      5'd12:   six_minus = 6'b001101;
      5'd13:   six_minus = 6'b101100;
      5'd14:   six_minus = 6'b011100;
      5'd15:   six_minus = 6'b010111;
      5'd16:   six_minus = 6'b011011;
      5'd17:   six_minus = 6'b100011;
      5'd18:   six_minus = 6'b010011;
      5'd19:   six_minus = 6'b110010;
      5'd20:   six_minus = 6'b001011;
      5'd21:   six_minus = 6'b101010;
      5'd22:   six_minus = 6'b011010;
      5'd23:   six_minus = 6'b111010;
      5'd24:   six_minus = 6'b110011;
      5'd25:   six_minus = 6'b100110;
      5'd26:   six_minus = 6'b010110;
      5'd27:   six_minus = 6'b110110;
      5'd28:   six_minus = 6'b001110;
      5'd29:   six_minus = 6'b101110;
      5'd30:   six_minus = 6'b011110;
      default: six_minus = 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_minus(input logic [2:0] y);
    case (y)
      3'd0:    four_minus = 4'b1011;
      3'd1:    four_minus = 4'b1001;
      3'd2:    four_minus = 4'b0101;
      3'd3:    four_minus = 4'b1100;
      3'd4:    four_minus = 4'b1101;
      3'd5:    four_minus = 4'b1010;
      3'd6:    four_minus = 4'b0110;
      default: four_minus = 4'b1110;
    endcase
  endfunction

  function automatic logic [2:0] ones6(input logic [5:0] code);
    ones6 = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
  endfunction

  function automatic logic [2:0] ones4(input logic [3:0] code);
    ones4 = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]);
  endfunction

  // disparity after a sub-block, by the rule of the code
  function automatic logic rd_after6(input logic [5:0] code, input logic rd);
    if (ones6(code) > 3'd3 || code == 6'b000111) begin
      rd_after6 = 1'b1;
    end else if (ones6(code) < 3'd3 || code == 6'b111000) begin
      rd_after6 = 1'b0;
    end else begin
      rd_after6 = rd;
    end
  endfunction

  function automatic logic rd_after4(input logic [3:0] code, input logic rd);
    if (ones4(code) > 3'd2 || code == 4'b0011) begin
      rd_after4 = 1'b1;
    end else if (ones4(code) < 3'd2 || code == 4'b1100) begin
      rd_after4 = 1'b0;
    end else begin
      rd_after4 = rd;
    end
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input logic control, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic [5:0] code6;
    logic [3:0] code4;
    logic       rd6;
    logic       alternate;
    x = value[4:0];
    y = value[7:5];
    k28 = control && x == 5'd28;

    code6 = k28 ? 6'b001111 : six_minus(x);
    if (rd && (ones6(code6) != 3'd3 || code6 == 6'b111000)) begin
      code6 = ~code6;
    end
    rd6 = rd_after6(code6, rd);

    alternate = control || (!rd6 && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (rd6 && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    code4 = (y == 3'd7 && alternate) ? 4'b0111 : four_minus(y);
    if (rd6 && (ones4(code4) != 3'd2 || code4 == 4'b1100)) begin
      code4 = ~code4;
    end
    // K28.1, .2, .5 and .6 take the inverted balanced code after 110000
    if (k28 && !rd6 && ones4(code4) == 3'd2 && code4 != 4'b1100) begin
      code4 = ~code4;
    end
    encode = {code6, code4};
  endfunction

  logic [5:0] sub6;
  logic [3:0] sub4;
  logic [3:0] sub4_k28;
  logic [4:0] x;
  logic [2:0] y;
  logic       k28;
  logic       rd6;
  logic [9:0] expected;
  logic [9:0] other;

  assign sub6 = symbol[9:4];
  assign sub4 = symbol[3:0];
  assign k28 = sub6 == 6'b001111 || sub6 == 6'b110000;

  // 5b/6b sub-block
  always_comb begin
    case (sub6)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b001111, 6'b110000: x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      default:              x = 5'd0;
    endcase
  end

  // 3b/4b sub-block, K28 read after folding to the positive column
  assign sub4_k28 = sub6 == 6'b001111 ? sub4 : ~sub4;

  always_comb begin
    if (k28) begin
      case (sub4_k28)
        4'b0100: y = 3'd0;
        4'b1001: y = 3'd1;
        4'b0101: y = 3'd2;
        4'b0011: y = 3'd3;
        4'b0010: y = 3'd4;
        4'b1010: y = 3'd5;
        4'b0110: y = 3'd6;
        default: y = 3'd7;
      endcase
    end else begin
      case (sub4)
        4'b1011, 4'b0100: y = 3'd0;
        4'b1001:          y = 3'd1;
        4'b0101:          y = 3'd2;
        4'b1100, 4'b0011: y = 3'd3;
        4'b1101, 4'b0010: y = 3'd4;
        4'b1010:          y = 3'd5;
        4'b0110:          y = 3'd6;
        default:          y = 3'd7;
      endcase
    end
  end

  assign k = k28 || (y == 3'd7 && (sub4 == 4'b0111 || sub4 == 4'b1000) && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));
  assign data = {y, x};

  // check against the table
  assign expected = encode(data, k, rd_in);
  assign other = encode(data, k, !rd_in);
  assign code_error = symbol != expected && symbol != other;
  assign disparity_error = symbol != expected && symbol == other;

  assign rd6 = rd_after6(sub6, rd_in);
  assign rd_out = rd_after4(sub4, rd6);

endmodule
