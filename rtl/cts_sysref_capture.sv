module cts_sysref_capture (
  input  logic clk,
  input  logic sysref,
  output logic captured
);

  always_ff @(posedge clk) begin
    captured <= sysref;
  end

endmodule
