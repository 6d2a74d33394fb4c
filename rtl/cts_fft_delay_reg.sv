module cts_fft_delay_reg #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Odd taps hold the complement. The library flops have only an inverted
  // output, so the chain then needs no inverters between them.
  logic [WIDTH-1:0] line [0:DEPTH-1];

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= ~line[i-1];
    end
  end

  if (DEPTH % 2 == 0) begin : g_even
    assign out_data = ~line[DEPTH-1];
  end else begin : g_odd
    assign out_data = line[DEPTH-1];
  end

endmodule
