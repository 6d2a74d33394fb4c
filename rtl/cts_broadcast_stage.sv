module cts_broadcast_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] chirp_in,
  input  logic [31:0] spec_in,
  input  logic        block_in,
  input  logic        release_in,
  input  logic        link_in,
  output logic [31:0] chirp_out,
  output logic [31:0] spec_out,
  output logic        block_out,
  output logic        release_out,
  output logic        link_out
);

  always_ff @(posedge clk) begin
    chirp_out <= chirp_in;
    spec_out <= spec_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_out <= 1'b0;
      release_out <= 1'b0;
      link_out <= 1'b0;
    end else begin
      block_out <= block_in;
      release_out <= release_in;
      link_out <= link_in;
    end
  end

endmodule
