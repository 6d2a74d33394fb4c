module cts_elastic_buffer (
  // write side, on rx_clk
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic       write_restart,
  input  logic       write_valid,
  input  logic [7:0] write_re,
  input  logic [7:0] write_im,

  // read side, on core_clk
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       link_up,
  input  logic       link_open,
  input  logic       release_due,
  input  logic       bc_release,
  input  logic       align_error,
  output logic       sample_valid,
  output logic [7:0] sample_re,
  output logic [7:0] sample_im,
  output logic       running,
  output logic       eb_error,
  output logic       missed
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    for (int b = 5; b >= 0; b--) begin
      from_gray[b] = ^(gray >> b);
    end
  endfunction

  logic [15:0] entry [32];
  logic [5:0]  write_pointer;
  logic [5:0]  write_gray;
  logic [5:0]  read_sync;
  logic [5:0]  read_seen;
  logic [5:0]  write_fill;
  logic        watch_rx;
  logic        overflow_rx;
  logic [5:0]  write_sync;
  logic [5:0]  write_copy;
  logic        written;
  logic [5:0]  read_pointer;
  logic [5:0]  read_gray;
  logic [5:0]  start_pointer;
  logic [1:0]  slot_count;
  logic        slot;
  logic        empty;
  logic        start;
  logic        startable;
  logic        decided;
  logic [1:0]  watch_count;
  logic        watch;
  logic        overflow;
  logic [1:0]  overflow_delay;
  logic        read_pending;
  logic [4:0]  read_index;

  // write side
  // The write pointer is not reset with the rx side. It restarts at the
  // ILAS, long after the read side has seen the link go down, so its Gray
  // code never jumps while the read side follows it.
  always_ff @(posedge rx_clk) begin
    if (write_restart) begin
      write_pointer <= 6'd0;
      write_gray <= 6'd0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 6'd1;
      write_gray <= to_gray(write_pointer + 6'd1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_valid) begin
      entry[write_pointer[4:0]] <= {write_re, write_im};
    end
  end

  cts_sync #(
    .WIDTH(6)
  ) u_read_gray_sync (
    .clk(rx_clk),
    .d  (read_gray),
    .q  (read_sync)
  );

  cts_sync u_watch_sync (
    .clk(rx_clk),
    .d  (watch),
    .q  (watch_rx)
  );

  // An overflow is flagged when the buffer looks full at a write. The read
  // pointer seen here lags by up to three entries, so this errs early.
  // A misplaced alignment character (align_error) means that the line
  // slipped. It is passed to the read side as an overflow, so that a running
  // lane stops with an error and relinks.
  assign read_seen = from_gray(read_sync);
  assign write_fill = write_pointer - read_seen;
  assign overflow_rx = rx_rst_n && write_valid && !write_restart && watch_rx && (write_fill >= 6'd32 || align_error);

  cts_pulse_sync u_overflow_sync (
    .src_clk  (rx_clk),
    .src_rst_n(rx_rst_n),
    .src_pulse(overflow_rx),
    .dst_clk  (core_clk),
    .dst_rst_n(core_rst_n),
    .dst_pulse(overflow)
  );

  // read side
  cts_sync #(
    .WIDTH(6)
  ) u_write_gray_sync (
    .clk(core_clk),
    .d  (write_gray),
    .q  (write_sync)
  );

  // slots every fourth cycle from bc_release
  assign slot = bc_release || slot_count == 2'd0;
  assign empty = write_copy == read_pointer;
  // A start is taken at the due release only, once after each link-up, and
  // needs entry 0 written and not yet overwritten. A lane that misses it
  // stays stopped until SYNC~ is asserted again. A lane that stops on an
  // underflow or overflow relinks (cts_lane_link), so it never restarts
  // before its next link-up.
  assign startable = link_up && written;
  assign start = bc_release && startable && !decided && release_due && !write_copy[5];

  // the wrap bit leaves 1 to 32 entries ahead of the reader
  assign start_pointer = {write_copy[5] ^ (write_copy[4:0] == 5'd0), 5'd1};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_copy <= 6'd0;
      written <= 1'b0;
      slot_count <= 2'd0;
      overflow_delay <= 2'b00;
    end else begin
      write_copy <= link_up ? from_gray(write_sync) : 6'd0;
      written <= link_up && (written || write_copy != 6'd0);
      slot_count <= bc_release ? 2'd1 : slot_count + 2'd1;
      overflow_delay <= {overflow_delay[0], overflow};
    end
  end

  // An overflow pulse is taken two cycles late and only while running and
  // watched. A pulse from an rx reset is then masked by the link going down,
  // and one from the pointer jump at a start by the watch delay.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !link_open) begin
      decided <= 1'b0;
      missed <= 1'b0;
    end else if (bc_release && release_due && !decided) begin
      decided <= 1'b1;
      missed <= !(startable && !write_copy[5]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      eb_error <= 1'b0;
      read_pending <= 1'b0;
      read_index <= 5'd0;
      read_pointer <= 6'd0;
      read_gray <= 6'd0;
      watch_count <= 2'd0;
      watch <= 1'b0;
    end else begin
      eb_error <= 1'b0;
      read_pending <= 1'b0;
      watch <= running && watch_count == 2'd3;
      if (running) begin
        if (!link_up) begin
          running <= 1'b0;
        end else if (overflow_delay[1] && watch) begin
          running <= 1'b0;
          eb_error <= 1'b1;
        end else if (slot && empty) begin
          running <= 1'b0;
          eb_error <= 1'b1;
        end else if (slot) begin
          read_pending <= 1'b1;
          read_index <= read_pointer[4:0];
          read_pointer <= read_pointer + 6'd1;
          read_gray <= to_gray(read_pointer + 6'd1);
          if (watch_count != 2'd3) begin
            watch_count <= watch_count + 2'd1;
          end
        end
      end else if (bc_release && (missed || (release_due && !decided && !start))) begin
        eb_error <= 1'b1;
      end else if (start) begin
        running <= 1'b1;
        read_pending <= 1'b1;
        read_index <= 5'd0;
        read_pointer <= start_pointer;
        read_gray <= to_gray(start_pointer);
        watch_count <= 2'd0;
      end
    end
  end

  // An entry is stable for at least three core cycles before it is captured
  // here, so the path from the entries may be timed as a two-cycle path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      {sample_re, sample_im} <= entry[read_index];
    end
  end

endmodule
