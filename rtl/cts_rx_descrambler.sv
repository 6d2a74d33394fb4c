module cts_rx_descrambler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       in_valid,
  input  logic [7:0] in_re,
  input  logic [7:0] in_im,
  output logic       out_valid,
  output logic [7:0] out_re,
  output logic [7:0] out_im
);

  // 1 + x^14 + x^15 over the line order: bit 7 of the real octet first,
  // bit 0 of the imaginary octet last. Outside the data phase the history
  // holds the scrambler's initial state of JESD204B, newest bit in bit 0,
  // so the first frame of the data phase is descrambled right.
  localparam logic [14:0] INITIAL_STATE = 15'h7F80;

  logic [14:0] history;
  logic [30:0] stream;
  logic [15:0] plain;

  assign stream = {history, in_re, in_im};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      plain[j] = stream[j] ^ stream[j + 14] ^ stream[j + 15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      history <= INITIAL_STATE;
    end else begin
      history <= stream[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      out_re <= plain[15:8];
      out_im <= plain[7:0];
    end else begin
      out_re <= in_re;
      out_im <= in_im;
    end
  end

endmodule
