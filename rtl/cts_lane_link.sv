module cts_lane_link (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data,
  input  logic        cfg_enable,
  input  logic        cfg_descramble,
  input  logic        bc_link,
  input  logic        bc_release,
  output logic        rx_sync_n,
  output logic        sample_valid,
  output logic [7:0]  sample_re,
  output logic [7:0]  sample_im,
  output logic        running,
  output logic        link_up,
  output logic        eb_error,
  output logic        code_error
);

  // SYNC~ is held asserted for at least this many core cycles, longer than
  // the five frames and nine octets that make a transmitter restart
  localparam int SYNC_HOLD = 64;

  logic            rx_reset_n;
  logic            sync_n_rx;
  logic            descramble_rx;
  logic            search;
  logic [9:0]      symbol0;
  logic [9:0]      symbol1;
  logic [7:0]      data0;
  logic [7:0]      data1;
  logic            k0;
  logic            k1;
  logic            rd;
  logic            rd_middle;
  logic            rd_next;
  logic            code_error0;
  logic            code_error1;
  logic            disparity_error0;
  logic            disparity_error1;
  logic [1:0][7:0] octet;
  logic [1:0]      octet_k;
  logic [1:0]      octet_code_error;
  logic [1:0]      octet_disparity_error;
  logic            cgs_done_rx;
  logic            data_phase_rx;
  logic            ilas_start;
  logic            frame_valid;
  logic [7:0]      frame_re;
  logic [7:0]      frame_im;
  logic            error_event;
  logic            align_error;
  logic            write_valid;
  logic [7:0]      write_re;
  logic [7:0]      write_im;

  // rx side reset and controls
  cts_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_async_n(rx_rst_n),
    .rst_n      (rx_reset_n)
  );

  cts_sync u_sync_n_sync (
    .clk(rx_clk),
    .d  (rx_sync_n),
    .q  (sync_n_rx)
  );

  cts_sync u_descramble_sync (
    .clk(rx_clk),
    .d  (cfg_descramble),
    .q  (descramble_rx)
  );

  // comma alignment
  cts_rx_comma_align u_comma_align (
    .clk    (rx_clk),
    .rst_n  (rx_reset_n),
    .search (search),
    .rx_data(rx_data),
    .symbol0(symbol0),
    .symbol1(symbol1)
  );

  // 8b/10b decoding, two characters per cycle
  cts_rx_decoder u_decoder0 (
    .symbol         (symbol0),
    .rd_in          (rd),
    .data           (data0),
    .k              (k0),
    .rd_out         (rd_middle),
    .code_error     (code_error0),
    .disparity_error(disparity_error0)
  );

  cts_rx_decoder u_decoder1 (
    .symbol         (symbol1),
    .rd_in          (rd_middle),
    .data           (data1),
    .k              (k1),
    .rd_out         (rd_next),
    .code_error     (code_error1),
    .disparity_error(disparity_error1)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      rd <= 1'b0;
    end else begin
      rd <= rd_next;
    end
  end

  always_ff @(posedge rx_clk) begin
    octet <= {data1, data0};
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      octet_k <= 2'b00;
      octet_code_error <= 2'b00;
      octet_disparity_error <= 2'b00;
    end else begin
      octet_k <= {k1, k0};
      octet_code_error <= {code_error1, code_error0};
      octet_disparity_error <= {disparity_error1, disparity_error0};
    end
  end

  // code groups, ILAS, frames and character replacement
  cts_rx_framer u_framer (
    .clk            (rx_clk),
    .rst_n          (rx_reset_n),
    .sync_n         (sync_n_rx),
    .scrambled      (descramble_rx),
    .octet          (octet),
    .k              (octet_k),
    .code_error     (octet_code_error),
    .disparity_error(octet_disparity_error),
    .search         (search),
    .cgs_done       (cgs_done_rx),
    .data_phase     (data_phase_rx),
    .ilas_start     (ilas_start),
    .frame_valid    (frame_valid),
    .frame_re       (frame_re),
    .frame_im       (frame_im),
    .error_event    (error_event),
    .align_error    (align_error)
  );

  cts_rx_descrambler u_descrambler (
    .clk      (rx_clk),
    .rst_n    (rx_reset_n),
    .enable   (descramble_rx),
    .in_valid (frame_valid),
    .in_re    (frame_re),
    .in_im    (frame_im),
    .out_valid(write_valid),
    .out_re   (write_re),
    .out_im   (write_im)
  );

  // The framer decodes these from its state, so they are registered here to
  // avoid glitches into the synchronizers.
  logic cgs_done_held;
  logic data_phase_held;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      cgs_done_held <= 1'b0;
      data_phase_held <= 1'b0;
    end else begin
      cgs_done_held <= cgs_done_rx;
      data_phase_held <= data_phase_rx;
    end
  end

  // link status on the core side
  logic       cgs_done;
  logic       code_error_core;
  logic [1:0] code_error_delay;

  cts_sync u_cgs_done_sync (
    .clk(core_clk),
    .d  (cgs_done_held),
    .q  (cgs_done)
  );

  cts_sync u_link_up_sync (
    .clk(core_clk),
    .d  (data_phase_held),
    .q  (link_up)
  );

  cts_pulse_sync u_code_error_sync (
    .src_clk  (rx_clk),
    .src_rst_n(rx_reset_n),
    .src_pulse(error_event),
    .dst_clk  (core_clk),
    .dst_rst_n(core_rst_n),
    .dst_pulse(code_error_core)
  );

  // A pulse from an rx reset arrives at most a cycle before the link is
  // seen down, so errors are passed two cycles late and only while up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      code_error_delay <= 2'b00;
      code_error <= 1'b0;
    end else begin
      code_error_delay <= {code_error_delay[0], code_error_core};
      code_error <= code_error_delay[1] && link_up;
    end
  end

  // SYNC~
  logic [5:0] sync_hold_count;
  logic       sync_allowed;
  logic       eb_missed;
  logic       relink;

  // A running lane that underflows or overflows (a slip on its line, or a
  // misplaced alignment character in the data phase) relinks by itself:
  // SYNC~ is asserted as for a lost link. The error pulses of a lane that
  // missed its start (eb_missed) do not relink it.
  assign relink = eb_error && !eb_missed;
  assign sync_allowed = cfg_enable && bc_link && cgs_done && !relink;

  // bc_link rises at one phase of the multiframe clock, after SYSREF and after
  // a relink alike. SYNC~ rises only at that phase, so that after a lone link
  // reset every transmitter starts its ILAS on the same multiframe boundary
  // as after SYSREF.
  logic       link_previous;
  logic [6:0] multiframe_phase;
  logic       sync_phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_previous <= 1'b0;
      multiframe_phase <= 7'd0;
    end else begin
      link_previous <= bc_link;
      if (bc_link && !link_previous) begin
        multiframe_phase <= 7'd1;
      end else begin
        multiframe_phase <= multiframe_phase + 7'd1;
      end
    end
  end

  assign sync_phase = (bc_link && !link_previous) || (multiframe_phase == 7'd0);

  // In the cycle in which bc_link rises, multiframe_phase still holds the
  // count from before the link was down. That cycle is phase 0, and a release
  // in it (RELEASE_DELAY 6) must be stored at phase 0, or the next release
  // would read as moved and relink every lane.
  logic [6:0] link_phase;

  assign link_phase = (bc_link && !link_previous) ? 7'd0 : multiframe_phase;

  // A release at another phase of the multiframe clock means that
  // RELEASE_DELAY was written. Every lane sees it in the same cycle, asserts
  // SYNC~ and holds it to the third multiframe boundary after the move, by
  // which time every link is back in code group synchronization, so that all
  // lanes relink together at the new delay.
  localparam int RELINK_BOUNDARIES = 3;

  logic [6:0] release_phase;
  logic       release_seen;
  logic       release_moved;
  logic       relink_wait;
  logic       sync_release;

  // The first start after SYNC~ deasserts is due at the first release after
  // the fifth multiframe boundary, whatever the lane's fill.
  localparam int START_BOUNDARIES = 5;

  logic [2:0] boundary_count;
  logic       release_due;

  assign release_moved = bc_release && release_seen && link_phase != release_phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !bc_link) begin
      release_seen <= 1'b0;
    end else if (bc_release) begin
      release_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bc_release) begin
      release_phase <= link_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      relink_wait <= 1'b0;
    end else if (release_moved) begin
      relink_wait <= 1'b1;
    end else if (sync_phase && boundary_count == 3'(RELINK_BOUNDARIES - 1)) begin
      relink_wait <= 1'b0;
    end
  end

  // After a relink SYNC~ stays asserted until the link has left the data
  // phase, since an rx_clk that stopped with the slip leaves link_up and
  // cgs_done as they were.
  assign sync_release = sync_allowed && !link_up && sync_phase && (!relink_wait || boundary_count == 3'(RELINK_BOUNDARIES - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_sync_n <= 1'b0;
      sync_hold_count <= 6'd0;
    end else if (!rx_sync_n) begin
      if (sync_hold_count != 6'(SYNC_HOLD - 1)) begin
        sync_hold_count <= sync_hold_count + 6'd1;
      end else if (sync_release) begin
        rx_sync_n <= 1'b1;
      end
    end else if (!sync_allowed || release_moved) begin
      rx_sync_n <= 1'b0;
      sync_hold_count <= 6'd0;
    end
  end

  // boundaries since SYNC~ deasserted, or since the release moved
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || release_moved || (!rx_sync_n && (!relink_wait || sync_release))) begin
      boundary_count <= 3'd0;
    end else if (sync_phase && boundary_count != 3'(START_BOUNDARIES)) begin
      boundary_count <= boundary_count + 3'd1;
    end
  end

  assign release_due = boundary_count == 3'(START_BOUNDARIES);

  // elastic buffer
  cts_elastic_buffer u_elastic_buffer (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_reset_n),
    .write_restart(ilas_start),
    .write_valid  (write_valid),
    .write_re     (write_re),
    .write_im     (write_im),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .link_up      (link_up),
    .link_open    (rx_sync_n),
    .release_due  (release_due),
    .bc_release   (bc_release),
    .align_error  (align_error),
    .sample_valid (sample_valid),
    .sample_re    (sample_re),
    .sample_im    (sample_im),
    .running      (running),
    .eb_error     (eb_error),
    .missed       (eb_missed)
  );

endmodule
