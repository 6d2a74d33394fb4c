module cts_overlap_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       running,
  input  logic [9:0] cycle,
  input  logic       block_parity,
  input  logic       sample_valid,
  input  logic [7:0] sample_re,
  input  logic [7:0] sample_im,
  output logic [7:0] window_re,
  output logic [7:0] window_im
);

  import cts_pkg::*;

  // The ring holds blocks b-2 and b-1 in its two halves, at sample pointer
  // {block parity, sample}. Sample n is written in cycle 4n+4 and window word
  // w is read in cycle 4w+CHIRP_OFFSET-1, so a read and a write never share
  // a cycle, and each old word is read before the new block overwrites it.
  localparam logic [1:0] READ_PHASE = 2'(CHIRP_OFFSET - 2);

  // sample capture
  logic [15:0] sample_hold;
  logic        sample_pending;
  logic        write_due;

  assign write_due = running && cycle[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_hold <= {sample_im, sample_re};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
    end else if (write_due) begin
      sample_pending <= 1'b0;
    end else if (sample_valid) begin
      sample_pending <= 1'b1;
    end
  end

  // write port
  logic        write_enable;
  logic [6:0]  write_addr;
  logic [1:0]  write_lane;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_due && (sample_pending || sample_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (write_due) begin
      write_addr <= {block_parity, cycle[9:4]};
      write_lane <= cycle[3:2];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[16*lane +: 16] = {16{write_lane == 2'(lane)}};
    end
  end

  // read port
  // window position j sits at pointer {block parity ^ j[8], j[7:0]}
  logic        read_due;
  logic        read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_word;
  logic        read_load;
  logic [63:0] window_word;

  assign read_due = running && cycle[1:0] == READ_PHASE && !cycle[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_load <= 1'b0;
    end else begin
      read_enable <= read_due;
      read_load <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_due) begin
      read_addr <= {block_parity ^ cycle[8], cycle[7:2]};
    end
  end

  cts_tp_ram_128x64 u_ram (
    .clk        (clk),
    .test_enable(test_enable),
    .rd_en      (read_enable),
    .rd_addr    (read_addr),
    .rd_data    (read_word),
    .wr_en      (write_enable),
    .wr_addr    (write_addr),
    .wr_mask    (write_mask),
    .wr_data    ({4{sample_hold}})
  );

  // word to samples
  always_ff @(posedge clk) begin
    if (read_load) begin
      window_word <= read_word;
    end else begin
      window_word <= {16'd0, window_word[63:16]};
    end
  end

  assign window_re = window_word[7:0];
  assign window_im = window_word[15:8];

endmodule
