module cts_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        aligned,
  input  logic        relinking,
  input  logic [9:0]  cycle,
  output logic        chirp_read,
  output logic [7:0]  chirp_address,
  input  logic [63:0] chirp_word,
  output logic        spec_read,
  output logic [7:0]  spec_address,
  input  logic [63:0] spec_word,
  output logic [31:0] bc_chirp,
  output logic [31:0] bc_spec,
  output logic        bc_block,
  output logic        bc_release,
  output logic        bc_link,
  output logic        block_start
);

  // A table word is read three cycles ahead of its first coefficient at the
  // lane pins: one cycle in the macro, then the centre and lane stages.
  localparam int READ_LEAD = 3;
  localparam int CHIRP_LEAD = (READ_LEAD + cts_pkg::BLOCK_CYCLES - (cts_pkg::CHIRP_OFFSET % cts_pkg::BLOCK_CYCLES)) % cts_pkg::BLOCK_CYCLES;
  localparam int SPEC_LEAD = (READ_LEAD + cts_pkg::BLOCK_CYCLES - (cts_pkg::SPEC_OFFSET % cts_pkg::BLOCK_CYCLES)) % cts_pkg::BLOCK_CYCLES;

  logic [9:0]  chirp_index;
  logic [9:0]  spec_index;
  logic [31:0] chirp_next;
  logic [31:0] spec_next;
  logic        block_next;
  logic        release_next;
  logic        link_next;

  // table reads, one word every other cycle
  assign chirp_index = cycle + 10'(CHIRP_LEAD);
  assign spec_index = cycle + 10'(SPEC_LEAD);

  assign chirp_read = run & ~chirp_index[9] & ~chirp_index[0];
  assign chirp_address = chirp_index[8:1];
  assign spec_read = run & ~spec_index[9] & ~spec_index[0];
  assign spec_address = spec_index[8:1];

  // low coefficient in the cycle after the read, high one in the next
  assign chirp_next = chirp_index[0] ? chirp_word[31:0] : chirp_word[63:32];
  assign spec_next = spec_index[0] ? spec_word[31:0] : spec_word[63:32];

  // strobes, two cycles ahead of the pins
  assign block_next = run & (cycle == 10'd1022);
  assign release_next = aligned & (cycle[6:0] == 7'd126);
  assign link_next = aligned & ~relinking;

  cts_broadcast_stage u_bc_centre (
    .clk        (clk),
    .rst_n      (rst_n),
    .chirp_in   (chirp_next),
    .spec_in    (spec_next),
    .block_in   (block_next),
    .release_in (release_next),
    .link_in    (link_next),
    .chirp_out  (bc_chirp),
    .spec_out   (bc_spec),
    .block_out  (bc_block),
    .release_out(bc_release),
    .link_out   (bc_link)
  );

  // block start in step with the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_start <= 1'b0;
    end else begin
      block_start <= bc_block;
    end
  end

endmodule
