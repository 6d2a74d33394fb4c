module cts_registers (
  input  logic        clk,
  input  logic        rst_n,

  // requests from the AXI slave
  input  logic        rd_req_toggle,
  input  logic [15:0] rd_address,
  output logic        rd_ack_toggle,
  output logic [31:0] rd_data,
  output logic        rd_error,
  input  logic        wr_req_toggle,
  input  logic [15:0] wr_address,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strobe,
  output logic        wr_ack_toggle,
  output logic        wr_error,

  // tables
  output logic        table_en,
  output logic        table_we,
  output logic        table_spec,
  output logic [7:0]  table_address,
  output logic [63:0] table_wdata,
  input  logic [63:0] chirp_word,
  input  logic [63:0] spec_word,

  // configuration
  output logic        run,
  output logic        start,
  output logic [15:0] int_length,
  output logic [7:0]  lane_enable,
  output logic [6:0]  release_delay,
  output logic [9:0]  seq_delay,
  output logic        descramble,

  // status
  input  logic        clearing,
  input  logic        draining,
  input  logic        aligned,
  input  logic        relinking,
  input  logic [7:0]  link_up,
  input  logic [7:0]  lane_running,
  input  logic [7:0]  eb_error,
  input  logic [7:0]  code_error,
  input  logic        sysref_edge,
  input  logic        sysref_new_phase,
  input  logic        sysref_phase_error,
  input  logic [15:0] dropped,
  input  logic [15:0] periods
);

  localparam logic [31:0] ID_VALUE = 32'h43545301;

  logic        rd_pending;
  logic        wr_pending;
  logic        serve_read;
  logic        serve_write;
  logic [15:0] address;
  logic        is_register;
  logic        is_table;
  logic [3:0]  index;
  logic        spec_selected;
  logic [7:0]  word_address;
  logic        high_half;
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic        write_refused;
  logic        stopped_only;
  logic        read_only;
  logic        start_refused;
  logic [16:0] error_flags;
  logic [31:0] sysref_count;
  logic        table_busy;
  logic        busy_write;
  logic        busy_spec;
  logic        busy_high;
  logic [7:0]  busy_address;
  logic [63:0] busy_word;
  logic [31:0] busy_half;
  logic [31:0] merged_half;

  // request selection, read first
  assign rd_pending = (rd_req_toggle != rd_ack_toggle) & ~table_busy;
  assign wr_pending = (wr_req_toggle != wr_ack_toggle) & ~table_busy;
  assign serve_read = rd_pending;
  assign serve_write = wr_pending & ~rd_pending;
  assign address = serve_read ? rd_address : wr_address;

  // address decode
  assign index = address[5:2];
  assign is_register = (address[15:6] == 10'd0) & (index <= 4'd12);
  assign is_table = address[15:12] == 4'h1;
  assign spec_selected = address[11];

  // The spectrum table is kept in the order in which it is broadcast, so
  // bin m lives in word bitrev8(m[7:0]), half m[8].
  always_comb begin
    if (spec_selected) begin
      for (int i = 0; i < 8; i++) begin
        word_address[i] = address[9 - i];
      end
      high_half = address[10];
    end else begin
      word_address = address[10:3];
      high_half = address[2];
    end
  end

  assign byte_mask = {{8{wr_strobe[3]}}, {8{wr_strobe[2]}}, {8{wr_strobe[1]}}, {8{wr_strobe[0]}}};

  // register read
  always_comb begin
    case (index)
      4'd0: read_value = ID_VALUE;
      4'd1: read_value = {31'd0, run};
      4'd2: read_value = {27'd0, draining, relinking, aligned, clearing, run};
      4'd3: read_value = {16'd0, int_length};
      4'd4: read_value = {24'd0, lane_enable};
      4'd5: read_value = {25'd0, release_delay};
      4'd6: read_value = {22'd0, seq_delay};
      4'd7: read_value = {31'd0, descramble};
      4'd8: read_value = {16'd0, lane_running, link_up};
      4'd9: read_value = {15'd0, error_flags};
      4'd10: read_value = sysref_count;
      4'd11: read_value = {16'd0, dropped};
      4'd12: read_value = {16'd0, periods};
      default: read_value = 32'd0;
    endcase
  end

  // write checks
  assign read_only = (index == 4'd0) | (index == 4'd2) | (index == 4'd8) | (index == 4'd10) | (index == 4'd11) | (index == 4'd12);
  assign stopped_only = (index >= 4'd3) & (index <= 4'd7);
  assign start_refused = (index == 4'd1) & wr_strobe[0] & wr_data[0] & ~run & (clearing | ~aligned);
  assign write_refused = ~is_register | read_only | (stopped_only & run) | start_refused;

  // table access, second cycle
  assign busy_word = busy_spec ? spec_word : chirp_word;
  assign busy_half = busy_high ? busy_word[63:32] : busy_word[31:0];
  assign merged_half = (busy_half & ~byte_mask) | (wr_data & byte_mask);

  always_comb begin
    table_en = 1'b0;
    table_we = 1'b0;
    table_spec = spec_selected;
    table_address = word_address;
    table_wdata = busy_high ? {merged_half, busy_word[31:0]} : {busy_word[63:32], merged_half};
    if (table_busy) begin
      table_en = busy_write;
      table_we = busy_write;
      table_spec = busy_spec;
      table_address = busy_address;
    end else if ((serve_read | serve_write) & is_table & ~run) begin
      table_en = 1'b1;
    end
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ack_toggle <= 1'b0;
      wr_ack_toggle <= 1'b0;
      rd_error <= 1'b0;
      wr_error <= 1'b0;
      table_busy <= 1'b0;
      busy_write <= 1'b0;
      busy_spec <= 1'b0;
      busy_high <= 1'b0;
      busy_address <= 8'd0;
    end else if (table_busy) begin
      table_busy <= 1'b0;
      if (busy_write) begin
        wr_error <= 1'b0;
        wr_ack_toggle <= ~wr_ack_toggle;
      end else begin
        rd_error <= 1'b0;
        rd_ack_toggle <= ~rd_ack_toggle;
      end
    end else if (serve_read) begin
      if (is_table & ~run) begin
        table_busy <= 1'b1;
        busy_write <= 1'b0;
        busy_spec <= spec_selected;
        busy_high <= high_half;
        busy_address <= word_address;
      end else begin
        rd_error <= ~is_register;
        rd_ack_toggle <= ~rd_ack_toggle;
      end
    end else if (serve_write) begin
      if (is_table & ~run) begin
        table_busy <= 1'b1;
        busy_write <= 1'b1;
        busy_spec <= spec_selected;
        busy_high <= high_half;
        busy_address <= word_address;
      end else begin
        wr_error <= is_table | write_refused;
        wr_ack_toggle <= ~wr_ack_toggle;
      end
    end
  end

  // read data, zero for refused reads
  always_ff @(posedge clk) begin
    if (table_busy & ~busy_write) begin
      rd_data <= busy_half;
    end else if (serve_read) begin
      rd_data <= is_register ? read_value : 32'd0;
    end
  end

  // configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      start <= 1'b0;
      int_length <= 16'd1;
      lane_enable <= 8'hFF;
      release_delay <= 7'd64;
      seq_delay <= 10'd0;
      descramble <= 1'b0;
    end else begin
      start <= 1'b0;
      if (serve_write & ~write_refused) begin
        case (index)
          4'd1: begin
            if (wr_strobe[0]) begin
              run <= wr_data[0];
              start <= wr_data[0] & ~run;
            end
          end
          4'd3: begin
            if (((int_length & ~byte_mask[15:0]) | (wr_data[15:0] & byte_mask[15:0])) == 16'd0) begin
              int_length <= 16'd1;
            end else begin
              int_length <= (int_length & ~byte_mask[15:0]) | (wr_data[15:0] & byte_mask[15:0]);
            end
          end
          4'd4: begin
            if (wr_strobe[0]) begin
              lane_enable <= wr_data[7:0];
            end
          end
          4'd5: begin
            if (wr_strobe[0]) begin
              release_delay <= wr_data[6:0];
            end
          end
          4'd6: begin
            seq_delay <= (seq_delay & ~byte_mask[9:0]) | (wr_data[9:0] & byte_mask[9:0]);
          end
          4'd7: begin
            if (wr_strobe[0]) begin
              descramble <= wr_data[0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // sticky errors, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 17'd0;
    end else begin
      if (serve_write & ~write_refused & (index == 4'd9)) begin
        error_flags <= (error_flags & ~(wr_data[16:0] & byte_mask[16:0])) | {sysref_phase_error, code_error, eb_error};
      end else begin
        error_flags <= error_flags | {sysref_phase_error, code_error, eb_error};
      end
    end
  end

  // SYSREF counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sysref_count <= 32'd0;
    end else begin
      if (sysref_edge) begin
        sysref_count[15:0] <= sysref_count[15:0] + 16'd1;
      end
      if (sysref_new_phase) begin
        sysref_count[31:16] <= sysref_count[31:16] + 16'd1;
      end
    end
  end

endmodule
