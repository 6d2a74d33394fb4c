module cts_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pw_valid,
  input  logic [7:0]  pw_channel,
  input  logic [23:0] pw_data,
  input  logic        accumulate,
  input  logic        phase_on,
  input  logic        clear,
  input  logic        drain_read,
  input  logic [7:0]  sweep_address,
  output logic        power_seen,
  output logic [63:0] word
);

  logic [7:0]  channel;
  logic [23:0] power;
  logic        rmw_read;
  logic        rmw_write;
  logic [31:0] old_sum;
  logic [32:0] new_sum;
  logic [31:0] saturated;
  logic [63:0] merged;
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_address;
  logic [63:0] ram_wdata;

  // Powers come every other cycle, so the input register holds the channel
  // and power through the read and the write of one read-modify-write.
  always_ff @(posedge clk) begin
    if (pw_valid) begin
      channel <= pw_channel;
      power <= pw_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_seen <= 1'b0;
      rmw_write <= 1'b0;
    end else begin
      power_seen <= pw_valid;
      rmw_write <= rmw_read;
    end
  end

  // Local copies cut the fan-out from the readout. Both change only at a
  // frame start, two cycles before the frame's first read.
  logic accumulate_local;
  logic phase_on_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_local <= 1'b0;
      phase_on_local <= 1'b0;
    end else begin
      accumulate_local <= accumulate;
      phase_on_local <= phase_on;
    end
  end

  assign rmw_read = power_seen & accumulate_local;

  // saturating add into the ON or OFF half
  assign old_sum = phase_on_local ? word[63:32] : word[31:0];
  assign new_sum = {1'b0, old_sum} + {9'd0, power};
  assign saturated = new_sum[32] ? 32'hFFFFFFFF : new_sum[31:0];
  assign merged = phase_on_local ? {saturated, word[31:0]} : {word[63:32], saturated};

  // clear and drain write zeros, and a drain read returns the old word
  assign ram_en = rmw_read | rmw_write | clear | drain_read;
  assign ram_we = rmw_write | clear | drain_read;
  assign ram_address = (rmw_read | rmw_write) ? channel : sweep_address;
  assign ram_wdata = rmw_write ? merged : 64'd0;

  cts_sp_ram_256x64 u_ram (
    .clk        (clk),
    .test_enable(test_enable),
    .en         (ram_en),
    .we         (ram_we),
    .addr       (ram_address),
    .wdata      (ram_wdata),
    .rdata      (word)
  );

endmodule
