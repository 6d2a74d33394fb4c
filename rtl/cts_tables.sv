module cts_tables (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        run,
  input  logic        access_en,
  input  logic        access_we,
  input  logic        access_spec,
  input  logic [7:0]  access_address,
  input  logic [63:0] access_wdata,
  input  logic        chirp_read,
  input  logic [7:0]  chirp_address,
  input  logic        spec_read,
  input  logic [7:0]  spec_address,
  output logic [63:0] chirp_word,
  output logic [63:0] spec_word
);

  logic       chirp_en;
  logic       chirp_we;
  logic [7:0] chirp_port_address;
  logic       spec_en;
  logic       spec_we;
  logic [7:0] spec_port_address;

  // broadcast while running, register access while stopped
  assign chirp_en = run ? chirp_read : access_en & ~access_spec;
  assign chirp_we = ~run & access_we;
  assign chirp_port_address = run ? chirp_address : access_address;

  assign spec_en = run ? spec_read : access_en & access_spec;
  assign spec_we = ~run & access_we;
  assign spec_port_address = run ? spec_address : access_address;

  cts_sp_ram_256x64 u_chirp_ram (
    .clk        (clk),
    .test_enable(test_enable),
    .en         (chirp_en),
    .we         (chirp_we),
    .addr       (chirp_port_address),
    .wdata      (access_wdata),
    .rdata      (chirp_word)
  );

  cts_sp_ram_256x64 u_spec_ram (
    .clk        (clk),
    .test_enable(test_enable),
    .en         (spec_en),
    .we         (spec_we),
    .addr       (spec_port_address),
    .wdata      (access_wdata),
    .rdata      (spec_word)
  );

endmodule
