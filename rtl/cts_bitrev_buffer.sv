module cts_bitrev_buffer #(
  parameter int WIDTH = cts_pkg::FFT_WIDTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    write_start,
  input  logic signed [WIDTH-1:0] write_re,
  input  logic signed [WIDTH-1:0] write_im,
  input  logic                    read_start,
  output logic signed [WIDTH-1:0] read_re,
  output logic signed [WIDTH-1:0] read_im
);

  // A frame is written in sequence order k and read in natural order m.
  // Each frame is written to the locations that the previous frame is read
  // from, so the addressing flips between k and bitrev9(k) every frame.
  // Sample address {macro, word, half} = {a[8], a[7:1], a[0]}.
  // Where one port runs through the addresses in order, two samples share a
  // word: a frame written at k goes in a word at a time, and a frame written
  // at bitrev9(k) is read a word at a time, the macro holding the word.

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    logic [8:0] result;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      result[bit_index] = value[8 - bit_index];
    end
    return result;
  endfunction

  // write sequence
  logic       write_running;
  logic [8:0] write_index;
  logic       write_reversed;
  logic [8:0] write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_running <= 1'b0;
      write_index <= 9'd0;
      write_reversed <= 1'b0;
    end else if (write_start) begin
      write_running <= 1'b1;
      write_index <= 9'd0;
      write_reversed <= !write_reversed;
    end else if (write_running) begin
      write_index <= write_index + 9'd1;
      if (write_index == 9'd511) begin
        write_running <= 1'b0;
      end
    end
  end

  assign write_addr = write_reversed ? bitrev9(write_index) : write_index;

  // read sequence, in the addressing of the frame being read
  logic       read_running;
  logic [8:0] read_index;
  logic       read_reversed;
  logic [8:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_running <= 1'b0;
      read_index <= 9'd0;
      read_reversed <= 1'b0;
    end else if (read_start) begin
      read_running <= 1'b1;
      read_index <= 9'd0;
      read_reversed <= write_reversed;
    end else if (read_running) begin
      read_index <= read_index + 9'd1;
      if (read_index == 9'd511) begin
        read_running <= 1'b0;
      end
    end
  end

  assign read_addr = read_reversed ? read_index : bitrev9(read_index);

  // word pairing
  logic                    write_paired;
  logic                    write_due;
  logic                    read_due;
  logic signed [WIDTH-1:0] even_re;
  logic signed [WIDTH-1:0] even_im;

  assign write_paired = !write_reversed;
  assign write_due = write_running && (!write_paired || write_index[0]);
  assign read_due = read_running && (!read_reversed || !read_index[0]);

  always_ff @(posedge clk) begin
    if (write_running && !write_index[0]) begin
      even_re <= write_re;
      even_im <= write_im;
    end
  end

  // macros
  logic [63:0] write_word;
  logic [63:0] write_mask;
  logic [63:0] read_word [2];

  always_comb begin
    if (write_paired) begin
      write_word = {{(32 - 2 * WIDTH){1'b0}}, write_im, write_re, {(32 - 2 * WIDTH){1'b0}}, even_im, even_re};
      write_mask = '1;
    end else begin
      write_word = {{(32 - 2 * WIDTH){1'b0}}, write_im, write_re, {(32 - 2 * WIDTH){1'b0}}, write_im, write_re};
      write_mask = write_addr[0] ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_ram
    cts_tp_ram_128x64 u_ram (
      .clk        (clk),
      .test_enable(test_enable),
      .rd_en      (read_due && read_addr[8] == 1'(macro)),
      .rd_addr    (read_addr[7:1]),
      .rd_data    (read_word[macro]),
      .wr_en      (write_due && write_addr[8] == 1'(macro)),
      .wr_addr    (write_addr[7:1]),
      .wr_mask    (write_mask),
      .wr_data    (write_word)
    );
  end

  // read data register
  logic        read_macro;
  logic        read_half;
  logic [63:0] read_selected;

  always_ff @(posedge clk) begin
    read_macro <= read_addr[8];
    read_half <= read_addr[0];
  end

  assign read_selected = read_word[read_macro];

  always_ff @(posedge clk) begin
    if (read_half) begin
      read_re <= read_selected[32 +: WIDTH];
      read_im <= read_selected[32 + WIDTH +: WIDTH];
    end else begin
      read_re <= read_selected[0 +: WIDTH];
      read_im <= read_selected[WIDTH +: WIDTH];
    end
  end

endmodule
