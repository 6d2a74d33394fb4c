// 8b/10b coding for the link testbench, written from the code tables.
// Symbols are abcdeifghj with a in bit 9, and a disparity of 1 is positive.
package link_coding_pkg;

  function automatic logic [5:0] six_b(input logic [4:0] x, input logic positive);
    logic [5:0] minus;
    logic [5:0] plus;
    case (x)
      0:  begin minus = 6'b100111; plus = 6'b011000; end
      1:  begin minus = 6'b011101; plus = 6'b100010; end
      2:  begin minus = 6'b101101; plus = 6'b010010; end
      3:  begin minus = 6'b110001; plus = 6'b110001; end
      4:  begin minus = 6'b110101; plus = 6'b001010; end
      5:  begin minus = 6'b101001; plus = 6'b101001; end
      6:  begin minus = 6'b011001; plus = 6'b011001; end
      7:  begin minus = 6'b111000; plus = 6'b000111; end
      8:  begin minus = 6'b111001; plus = 6'b000110; end
      9:  begin minus = 6'b100101; plus = 6'b100101; end
      10: begin minus = 6'b010101; plus = 6'b010101; end
      11: begin minus = 6'b110100; plus = 6'b110100; end
      12: begin minus = 6'b001101; plus = 6'b001101; end
      13: begin minus = 6'b101100; plus = 6'b101100; end
      14: begin minus = 6'b011100; plus = 6'b011100; end
      15: begin minus = 6'b010111; plus = 6'b101000; end
      16: begin minus = 6'b011011; plus = 6'b100100; end
      17: begin minus = 6'b100011; plus = 6'b100011; end
      18: begin minus = 6'b010011; plus = 6'b010011; end
      19: begin minus = 6'b110010; plus = 6'b110010; end
      20: begin minus = 6'b001011; plus = 6'b001011; end
      21: begin minus = 6'b101010; plus = 6'b101010; end
      22: begin minus = 6'b011010; plus = 6'b011010; end
      23: begin minus = 6'b111010; plus = 6'b000101; end
      24: begin minus = 6'b110011; plus = 6'b001100; end
      25: begin minus = 6'b100110; plus = 6'b100110; end
      26: begin minus = 6'b010110; plus = 6'b010110; end
      27: begin minus = 6'b110110; plus = 6'b001001; end
      28: begin minus = 6'b001110; plus = 6'b001110; end
      29: begin minus = 6'b101110; plus = 6'b010001; end
      30: begin minus = 6'b011110; plus = 6'b100001; end
      default: begin minus = 6'b101011; plus = 6'b010100; end
    endcase
    return positive ? plus : minus;
  endfunction

  function automatic logic [3:0] four_b(input logic [2:0] y, input logic positive);
    logic [3:0] minus;
    logic [3:0] plus;
    case (y)
      0: begin minus = 4'b1011; plus = 4'b0100; end
      1: begin minus = 4'b1001; plus = 4'b1001; end
      2: begin minus = 4'b0101; plus = 4'b0101; end
      3: begin minus = 4'b1100; plus = 4'b0011; end
      4: begin minus = 4'b1101; plus = 4'b0010; end
      5: begin minus = 4'b1010; plus = 4'b1010; end
      6: begin minus = 4'b0110; plus = 4'b0110; end
      default: begin minus = 4'b1110; plus = 4'b0001; end
    endcase
    return positive ? plus : minus;
  endfunction

  function automatic logic [3:0] four_k28(input logic [2:0] y, input logic positive);
    logic [3:0] minus;
    logic [3:0] plus;
    case (y)
      0: begin plus = 4'b0100; minus = 4'b1011; end
      1: begin plus = 4'b1001; minus = 4'b0110; end
      2: begin plus = 4'b0101; minus = 4'b1010; end
      3: begin plus = 4'b0011; minus = 4'b1100; end
      4: begin plus = 4'b0010; minus = 4'b1101; end
      5: begin plus = 4'b1010; minus = 4'b0101; end
      6: begin plus = 4'b0110; minus = 4'b1001; end
      default: begin plus = 4'b1000; minus = 4'b0111; end
    endcase
    return positive ? plus : minus;
  endfunction

  function automatic int ones(input logic [5:0] code);
    int n;
    n = 0;
    for (int b = 0; b < 6; b++) begin
      n += code[b];
    end
    return n;
  endfunction

  // one character: returns {running disparity after it, symbol}
  function automatic logic [10:0] encode(input logic [7:0] value, input logic control, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] code6;
    logic [3:0] code4;
    logic       rd6;
    x = value[4:0];
    y = value[7:5];
    if (control && x == 28) begin
      code6 = rd ? 6'b110000 : 6'b001111;
    end else begin
      code6 = six_b(x, rd);
    end
    rd6 = ones(code6) != 3 ? !rd : rd;
    if (control && x == 28) begin
      code4 = four_k28(y, rd6);
    end else if (y == 7 && (control || (!rd6 && (x == 17 || x == 18 || x == 20)) || (rd6 && (x == 11 || x == 13 || x == 14)))) begin
      code4 = rd6 ? 4'b1000 : 4'b0111;
    end else begin
      code4 = four_b(y, rd6);
    end
    return {ones({2'b00, code4}) != 2 ? !rd6 : rd6, code6, code4};
  endfunction

  // the twelve control characters of the code
  function automatic bit is_control(input logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

endpackage
