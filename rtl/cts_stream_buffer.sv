module cts_stream_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  output logic             out_valid,
  input  logic             out_ready
);

  // A second register takes the word in flight when the port stalls, so
  // in_ready comes from a register and not from out_ready.
  logic [WIDTH-1:0] skid_data;
  logic             skid_last;
  logic             skid_valid;
  logic             in_take;
  logic             out_free;

  assign in_ready = ~skid_valid;
  assign in_take = in_valid & ~skid_valid;
  assign out_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_take;
      out_last <= skid_valid ? skid_last : in_last & in_take;
      skid_valid <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take & ~out_free) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
