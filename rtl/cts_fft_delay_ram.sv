module cts_fft_delay_ram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Samples are kept two to a word, and each port is clocked every other
  // cycle. The 64-sample line fills half of its 64-word macro.
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int PACK = (WIDTH <= 32) ? 2 : 1;
  localparam int WORDS = DEPTH / PACK;
  localparam int ADDR_BITS = $clog2(WORDS);
  localparam int MACRO_WORDS = (WORDS > 64) ? 128 : 64;
  localparam int MACRO_BITS = $clog2(MACRO_WORDS);

  // The write register and the read data register both sit inside the
  // delay, and the macro needs one cycle from write to read. The read
  // slot therefore runs 3 slots ahead of the write slot, which also keeps
  // the read and the write off the same word in every cycle.
  localparam logic [SLOT_BITS-1:0] READ_LEAD = 3;

  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [WIDTH-1:0]     write_data;
  logic                 read_enable;
  logic                 write_enable;
  logic [ADDR_BITS-1:0] write_addr;
  logic [ADDR_BITS-1:0] read_addr;
  logic [63:0]          write_word;
  logic [63:0]          write_mask;
  logic [63:0]          read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else begin
      write_slot <= write_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= in_data;
  end

  assign read_slot = write_slot + READ_LEAD;

  // word packing
  if (PACK == 2) begin : g_pair
    logic [WIDTH-1:0] even_data;

    // The sample of an even slot waits one cycle and goes in with the odd
    // one, so each word is written once. A word is read once, at its even
    // slot, and the macro holds it for the odd slot that follows.
    always_ff @(posedge clk) begin
      if (!write_slot[0]) begin
        even_data <= write_data;
      end
    end

    assign write_addr = write_slot[SLOT_BITS-1:1];
    assign read_addr = read_slot[SLOT_BITS-1:1];
    assign write_enable = write_slot[0];
    assign read_enable = ~read_slot[0];
    assign write_word = {{(32 - WIDTH){1'b0}}, write_data, {(32 - WIDTH){1'b0}}, even_data};
    assign write_mask = {{(32 - WIDTH){1'b0}}, {WIDTH{1'b1}}, {(32 - WIDTH){1'b0}}, {WIDTH{1'b1}}};
  end else begin : g_single
    assign write_addr = write_slot;
    assign read_addr = read_slot;
    assign write_enable = 1'b1;
    assign read_enable = 1'b1;
    assign write_word = {{(64 - WIDTH){1'b0}}, write_data};
    assign write_mask = {{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}};
  end

  // macro
  logic [MACRO_BITS-1:0] macro_write_addr;
  logic [MACRO_BITS-1:0] macro_read_addr;

  assign macro_write_addr = MACRO_BITS'(write_addr);
  assign macro_read_addr = MACRO_BITS'(read_addr);

  if (MACRO_WORDS == 128) begin : g_ram128
    cts_tp_ram_128x64 u_ram (
      .clk        (clk),
      .test_enable(test_enable),
      .rd_en      (read_enable),
      .rd_addr    (macro_read_addr),
      .rd_data    (read_word),
      .wr_en      (write_enable),
      .wr_addr    (macro_write_addr),
      .wr_mask    (write_mask),
      .wr_data    (write_word)
    );
  end else begin : g_ram64
    cts_tp_ram_64x64 u_ram (
      .clk        (clk),
      .test_enable(test_enable),
      .rd_en      (read_enable),
      .rd_addr    (macro_read_addr),
      .rd_data    (read_word),
      .wr_en      (write_enable),
      .wr_addr    (macro_write_addr),
      .wr_mask    (write_mask),
      .wr_data    (write_word)
    );
  end

  // read data register
  if (PACK == 2) begin : g_pair_out
    logic capture_high;

    always_ff @(posedge clk) begin
      capture_high <= read_slot[0];
    end

    always_ff @(posedge clk) begin
      if (capture_high) begin
        out_data <= read_word[32 +: WIDTH];
      end else begin
        out_data <= read_word[0 +: WIDTH];
      end
    end
  end else begin : g_single_out
    always_ff @(posedge clk) begin
      out_data <= read_word[0 +: WIDTH];
    end
  end

endmodule
