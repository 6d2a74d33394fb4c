diff -ruN a/tb/bissau_cts_tb.sv b/tb/bissau_cts_tb.sv
--- a/tb/bissau_cts_tb.sv
+++ b/tb/bissau_cts_tb.sv
@@ -10,6 +10,19 @@
   // finds the block timing from this window and the SYSREF phase.
   localparam int HEADER_DELAY = cts_pkg::POWER_LATENCY + 480;
 
+  // A lane's first start after SYNC~ deasserts is due at the release 695
+  // cycles later (at the reset value of RELEASE_DELAY). A link reset this
+  // long before a multiframe boundary lets SYNC~ deassert there.
+  localparam int DUE_AFTER_SYNC = 695;
+  localparam int REJOIN_LEAD = 200;
+
+  // line skews of lane 0 around the last one at which it still starts
+  localparam int LATE_SKEW_FIRST = 20;
+  localparam int LATE_SKEW_LAST = 26;
+
+  // a lead of the converters at which every buffer is full at the due release
+  localparam int FULL_LEAD = 100;
+
   string test_name = "";
   int unsigned seed = 1;
   real period_ns = 0.941176;
@@ -44,6 +57,7 @@
   // design outputs
   logic [15:0] scan_out;
   logic [19:0] rx_data [8];
+  logic [19:0] tx_line [8];
   logic [7:0] rx_sync_n;
   logic [63:0] ro_data;
   logic ro_valid;
@@ -240,7 +254,7 @@
       .pattern          (pattern[n]),
       .inject           (tx_inject[n]),
       .spoil_ilas       (tx_spoil_ilas[n]),
-      .data             (rx_data[n]),
+      .data             (tx_line[n]),
       .first_data_frame (first_data_frame[n])
     );
 
@@ -248,6 +262,86 @@
     assign tx_disparity[n] = u_tx.disparity;
   end
 
+  // Lane 0's line can carry one character outside the code table. It
+  // replaces a data character that leaves the running disparity unchanged,
+  // and is itself the other disparity's D.10.7 with j inverted, so that
+  // exactly one error follows. The character wholly inside each slipped
+  // word starts at bit slip % 10, and the disparity ahead of it is tracked
+  // over the line.
+  localparam logic [9:0] BAD_NEGATIVE = line_order(6'b010101, 4'b0000);
+  localparam logic [9:0] BAD_POSITIVE = line_order(6'b010101, 4'b1111);
+
+  logic replace_armed = 1'b0;
+  logic replace_second = 1'b0;
+  int replaced = 0;
+  logic [19:0] line_previous = '0;
+  logic disparity_ahead = 1'b0;
+  int character_at;
+  logic [9:0] character_before;
+  logic [9:0] character_now;
+  logic disparity_before;
+  logic replace_now;
+  logic [19:0] replaced_word;
+
+  function automatic logic disparity_after(logic [9:0] code, logic disparity);
+    logic [5:0] six;
+    logic [3:0] four;
+    for (int i = 0; i < 6; i++) begin
+      six[5 - i] = code[i];
+    end
+    for (int i = 0; i < 4; i++) begin
+      four[3 - i] = code[6 + i];
+    end
+    if ($countones(six) > 3 || six == 6'b000111) begin
+      disparity = 1'b1;
+    end else if ($countones(six) < 3 || six == 6'b111000) begin
+      disparity = 1'b0;
+    end
+    if ($countones(four) > 2 || four == 4'b0011) begin
+      disparity = 1'b1;
+    end else if ($countones(four) < 2 || four == 4'b1100) begin
+      disparity = 1'b0;
+    end
+    return disparity;
+  endfunction
+
+  always_comb begin
+    character_at = int'(tx_slip[0]) % 10;
+    for (int i = 0; i < 10; i++) begin
+      character_before[i] = (i < 10 - character_at) ? line_previous[character_at + 10 + i]
+                                                     : tx_line[0][i - 10 + character_at];
+      character_now[i] = tx_line[0][character_at + i];
+    end
+    disparity_before = disparity_after(character_before, disparity_ahead);
+
+    // at a slip of 0 or 10 the second character of the word is whole too
+    if (replace_second && character_at == 0) begin
+      disparity_before = disparity_after(character_now, disparity_before);
+      character_at = 10;
+      character_now = tx_line[0][19:10];
+    end
+    replace_now = replace_armed && character_now[5:0] != 6'b111100 && character_now[5:0] != 6'b000011
+                  && disparity_after(character_now, disparity_before) == disparity_before;
+    replaced_word = tx_line[0];
+    for (int i = 0; i < 10; i++) begin
+      replaced_word[character_at + i] = disparity_before ? BAD_POSITIVE[i] : BAD_NEGATIVE[i];
+    end
+    rx_data[0] = replace_now ? replaced_word : tx_line[0];
+    for (int n = 1; n < 8; n++) begin
+      rx_data[n] = tx_line[n];
+    end
+  end
+
+  always @(posedge rx_clk[0]) begin
+    line_previous <= rx_data[0];
+    disparity_ahead <= character_at == 10 ? disparity_after(rx_data[0][19:10], disparity_before)
+                                          : disparity_after(rx_data[0][character_at +: 10], disparity_before);
+    if (replace_now) begin
+      replace_armed <= 1'b0;
+      replaced <= replaced + 1;
+    end
+  end
+
   axi_master u_axi (
     .axi_tick        (axi_tick),
     .axi_tick_ns     (axi_tick_ns),
@@ -1251,6 +1345,11 @@
       expect_register(TABLE_CHIRP + 16'h40, value);
     end
 
+    // the links have sent K28.5 all along, but SYNC~ waits for SYSREF
+    if (rx_sync_n !== 8'h00) begin
+      fail($sformatf("rx_sync_n %02h before SYSREF", rx_sync_n));
+    end
+
     // SYSREF: alignment, a second edge at the same phase
     write_register(REG_LANE_ENABLE, 32'hFF);
     config_enables = 8'hFF;
@@ -1408,6 +1507,35 @@
     check_periods(1, 8'hFF);
     check_periods(2);
     stop_run();
+
+    // A new RELEASE_DELAY while the links are up relinks every lane in one
+    // cycle, and all start together at the new delay. The same value
+    // written again changes nothing.
+    write_register(REG_RELEASE_DELAY, 32'd80);
+    config_release_delay = 80;
+    expect_relink_all(1'b1, "RELEASE_DELAY 80 written");
+    wait_register(REG_LINK_STATUS, 32'h0000, 32'hFFFF, 2000, "links down for the relink");
+    wait_register(REG_LINK_STATUS, 32'hFFFF, 32'hFFFF, 20000, "links at the new delay");
+    start_run();
+    check_periods(2);
+    stop_run();
+    write_register(REG_RELEASE_DELAY, 32'd80);
+    expect_relink_all(1'b0, "RELEASE_DELAY 80 written again");
+    expect_register(REG_LINK_STATUS, 32'hFFFF, 32'hFFFF);
+  endtask
+
+  // Waits two multiframes for SYNC~ to be asserted, which every lane must do
+  // in the same cycle, or none at all.
+  task automatic expect_relink_all(bit relink, string what);
+    logic [7:0] seen;
+    seen = 8'h00;
+    for (int i = 0; i < 2 * MULTIFRAME && seen == 8'h00; i++) begin
+      @(posedge tick);
+      seen = ~rx_sync_n;
+    end
+    if (seen != (relink ? 8'hFF : 8'h00)) begin
+      fail($sformatf("%s: SYNC~ asserted on lanes %02h", what, seen));
+    end
   endtask
 
   // lone link resets and rejoins, one of them with a new skew
@@ -1415,6 +1543,8 @@
     period_header_t period;
     logic [31:0] value;
     logic [7:0] missed_seen;
+    longint rejoin_block;
+    bit first_sample_seen;
     power_on();
     link_up(1'b1, 8'hFF, 2, 0, 1'b1);
     start_run();
@@ -1442,28 +1572,78 @@
     end
     check_periods(1);
 
+    // Lane 0 rejoins with a new skew, its link reset timed so that its due
+    // release starts a block. The window of that block and the next then
+    // holds the first sample of the scrambled link. It is the second window
+    // of the period after the drain, and must be integrated.
     wait_header(period);
+    rejoin_block = header_block(period.header_cycle) + 2;
     fork
-      pulse_rx_reset(0);
-      begin
-        @(negedge rx_clk[0]);
-        @(negedge rx_clk[0]);
-        tx_skew[0] = 5'(16 - tx_skew[0]);
-      end
+      rejoin_at_block(0, rejoin_block, 5'(16 - tx_skew[0]));
       finish_period(period);
     join
     missed_seen = 8'h00;
+    first_sample_seen = 1'b0;
     for (int i = 0; i < 2; i++) begin
       check_periods(1, 8'h01);
       missed_seen |= header[47:40];
+      check_first_window(0, rejoin_block + 2, first_sample_seen);
     end
     if (!missed_seen[0]) begin
       fail("lane 0 was never reported missing after its link reset");
     end
+    if (!first_sample_seen) begin
+      fail($sformatf("window %0d with lane 0's first sample was not integrated", rejoin_block + 2));
+    end
     check_periods(1);
     stop_run();
   endtask
 
+  // Resets a lane's link, and sets its skew while the link is down, so that
+  // SYNC~ deasserts at the multiframe boundary whose due release starts the
+  // given block.
+  task automatic rejoin_at_block(int lane, longint block, logic [4:0] skew);
+    longint rise;
+    bit risen;
+    rise = block0 + block * BLOCK - DUE_AFTER_SYNC;
+    until_cycle(rise - REJOIN_LEAD);
+    fork
+      pulse_rx_reset(lane);
+      begin
+        @(negedge rx_clk[lane]);
+        @(negedge rx_clk[lane]);
+        tx_skew[lane] = skew;
+      end
+    join
+    risen = 1'b0;
+    while (!risen && cycle < rise + 8) begin
+      @(posedge tick);
+      risen = rx_sync_n[lane];
+    end
+    if (!risen || cycle < rise - 8) begin
+      fail($sformatf("lane %0d: SYNC~ deasserted at cycle %0d, expected at %0d", lane, cycle, rise));
+    end
+  endtask
+
+  // After a period: when it holds the window with a lane's first sample,
+  // the lane's sums must hold every window from that one on.
+  task automatic check_first_window(int lane, longint window, inout bit seen);
+    int first;
+    first = previous_window - config_length + 1;
+    if (window < first || window > previous_window) begin
+      return;
+    end
+    seen = 1'b1;
+    for (int parity = 0; parity < 2; parity++) begin
+      if (lane_parity[lane][parity]
+          && on_frames[parity][lane] + off_frames[parity][lane] != previous_window - window + 1) begin
+        fail($sformatf("lane %0d: %0d frames in windows %0d to %0d, expected %0d from window %0d on", lane,
+                       on_frames[parity][lane] + off_frames[parity][lane], first, previous_window,
+                       previous_window - window + 1, window));
+      end
+    end
+  endtask
+
   // Each transmitter drives its own SYNC~ and opens its ILAS after only four
   // or five frames of K28.5, so the comma search still runs over the first
   // ILAS characters. Every lane must take the ILAS, at every bit offset and
@@ -1532,6 +1712,7 @@
   // lane enables, receiver and elastic buffer errors, a change of scrambling
   task automatic run_links();
     logic [31:0] value;
+    logic [4:0] skews_kept [8];
     bit held;
     power_on();
     link_up(1'b1, 8'hFF, 1, 0, 1'b1);
@@ -1570,6 +1751,31 @@
     expect_register(REG_ERROR, 32'h0);
     expect_register(REG_LINK_STATUS, 32'hF7F7, 32'hFFFF);
 
+    // A character one bit from the other disparity's code on lane 0, in
+    // either half of a word. The second half takes a slip of 10.
+    for (int half = 0; half < 2; half++) begin
+      if (half == 1) begin
+        fork
+          pulse_rx_reset(0);
+          begin
+            @(negedge rx_clk[0]);
+            @(negedge rx_clk[0]);
+            tx_slip[0] = 5'd10;
+          end
+        join
+        wait_register(REG_LINK_STATUS, 32'hF7F7, 32'hFFFF, 20000, "relink of lane 0 at a slip of 10");
+      end
+      replace_second = half == 1;
+      replace_armed = 1'b1;
+      ticks(400);
+      if (replace_armed || replaced != half + 1) begin
+        fail("no character of lane 0 could be replaced");
+      end
+      expect_register(REG_ERROR, 32'h0000_0100);
+      write_register(REG_ERROR, 32'h0000_0100);
+      expect_register(REG_ERROR, 32'h0);
+    end
+
     // lane 5's clock stops for 30 cycles, as when its PHY loses lock, so
     // its elastic buffer runs dry
     rx_shift_ns[5] += 30.0 * frame_ns;
@@ -1614,6 +1820,10 @@
     end
     ticks(1000);
     expect_register(REG_ERROR, 32'h0000_00FF, 32'h0000_00FF);
+
+    // an underflow is an ordinary error, so every lane starts again at a
+    // later release without a relink
+    expect_register(REG_LINK_STATUS, 32'hFFFF, 32'hFFFF);
     relink_all();
     for (int i = 0; i < 1600; i++) begin
       @(posedge tick);
@@ -1624,6 +1834,93 @@
     ticks(200);
     expect_register(REG_ERROR, 32'h0000_00FF, 32'h0000_00FF);
     relink_all();
+    late_sweep();
+
+    // With the converters 100 cycles ahead and no skew every buffer holds 32
+    // entries at the due release, so every lane misses it alike.
+    skews_kept = tx_skew;
+    tx_epoch_ns = real'(sysref_cycle - FULL_LEAD) * period_ns;
+    @(posedge tick);
+    rx_rst_n = 8'h00;
+    tx_skew = '{8{5'd0}};
+    ticks(4 * RX_RESET_CYCLES + 4);
+    rx_rst_n = 8'hFF;
+    while (rx_sync_n !== 8'hFF) begin
+      @(posedge tick);
+    end
+    ticks(DUE_AFTER_SYNC + MULTIFRAME);
+    for (int i = 0; i < 2; i++) begin
+      write_register(REG_ERROR, 32'hFFFF_FFFF);
+      ticks(MULTIFRAME + 16);
+      expect_register(REG_ERROR, 32'h0000_00FF);
+      expect_register(REG_LINK_STATUS, 32'h00FF, 32'hFFFF);
+    end
+    tx_epoch_ns = real'(sysref_cycle - TX_LEAD) * period_ns;
+    tx_skew = skews_kept;
+    relink_all();
+  endtask
+
+  // Lane 0 rejoins later by one rx_clk cycle of line skew at a time. Each
+  // time it either starts at its due release and runs with no error, or it
+  // misses that release: its link is up, it does not run, and its ERROR bit
+  // is set again after every clear. The sweep must see both.
+  task automatic late_sweep();
+    logic [4:0] skew_kept;
+    logic [31:0] status;
+    logic [31:0] error;
+    longint rise;
+    int started;
+    int missed;
+    skew_kept = tx_skew[0];
+    started = 0;
+    missed = 0;
+    for (int skew = LATE_SKEW_FIRST; skew <= LATE_SKEW_LAST; skew++) begin
+      fork
+        pulse_rx_reset(0);
+        begin
+          @(negedge rx_clk[0]);
+          @(negedge rx_clk[0]);
+          tx_skew[0] = 5'(skew);
+        end
+      join
+      while (rx_sync_n[0] !== 1'b1) begin
+        @(posedge tick);
+      end
+      rise = cycle;
+      until_cycle(rise + DUE_AFTER_SYNC - 120);
+      write_register(REG_ERROR, 32'h0000_0001);
+      expect_register(REG_ERROR, 32'h0, 32'h0000_0001);
+      until_cycle(rise + DUE_AFTER_SYNC + 2 * MULTIFRAME + 20);
+      read_register(REG_LINK_STATUS, status);
+      read_register(REG_ERROR, error);
+      if (status[8]) begin
+        started++;
+        if (error[0]) begin
+          fail($sformatf("lane 0 at skew %0d: running with an elastic buffer error", skew));
+        end
+        continue;
+      end
+      missed++;
+      if (!status[0] || !error[0]) begin
+        fail($sformatf("lane 0 at skew %0d: not running, LINK_STATUS 0x%08h, ERROR 0x%08h", skew, status, error));
+      end
+      for (int i = 0; i < 2; i++) begin
+        write_register(REG_ERROR, 32'h0000_0001);
+        ticks(MULTIFRAME + 16);
+        expect_register(REG_ERROR, 32'h0000_0001, 32'h0000_0001);
+        expect_register(REG_LINK_STATUS, 32'h0000_0001, 32'h0000_0101);
+      end
+    end
+    note($sformatf("lane 0 late by %0d to %0d frames of skew: %0d started, %0d missed", LATE_SKEW_FIRST,
+                   LATE_SKEW_LAST, started, missed));
+    if (started == 0 || missed == 0) begin
+      fail("the late lane sweep did not cross from a start to a miss");
+    end
+    tx_skew[0] = skew_kept;
+    pulse_rx_reset(0);
+    wait_register(REG_LINK_STATUS, 32'hFFFF, 32'hFFFF, 20000, "rejoin of lane 0");
+    write_register(REG_ERROR, 32'hFFFF_FFFF);
+    expect_register(REG_ERROR, 32'h0);
   endtask
 
   // Moves every lane in 'lanes' one sample ahead of the read side (or one
diff -ruN a/tb/cts_lane_tb.sv b/tb/cts_lane_tb.sv
--- a/tb/cts_lane_tb.sv
+++ b/tb/cts_lane_tb.sv
@@ -6,7 +6,13 @@
   localparam longint WATCHDOG_CYCLES = 50_000;
   localparam int POWER_LATENCY = cts_pkg::POWER_LATENCY;
   localparam int FIRST_VALID_BLOCK = 4;
-  localparam int RELEASE_DELAY = 64;
+  localparam int START_OFFSET = 5 * 128;
+  localparam int RUNNING_DELAY = 3;
+  localparam int EB_ERROR_DELAY = 3;
+  localparam int SYNC_DROP_DELAY = 3;
+  localparam int LATE_SKEW = 24;
+  localparam int FULL_LEAD = 100;
+  localparam int MOVED_DELAY = 40;
 
   string test_name = "";
   real period_ns = 0.941176;
@@ -24,6 +30,7 @@
   longint cycle;
 
   // design inputs
+  logic test_mode = 1'b0;
   logic core_rst_n = 1'b0;
   logic rx_rst_n = 1'b0;
   logic [19:0] rx_data;
@@ -50,16 +57,25 @@
   real tx_epoch_ns = 0.0;
   real frame_ns;
   logic tx_scramble = 1'b0;
+  int spoil_ilas = 0;
+  logic [4:0] tx_skew = 5'd0;
   logic [63:0][15:0] pattern;
   logic [19:0] tx_data;
   longint first_data_frame;
 
-  // the transmitter follows the lane's SYNC~ unless a test drives its own
+  // the transmitter follows the lane's SYNC~, or a copy of it delayed by
+  // sync_delay cycles, unless a test drives its own
   logic tx_sync_own = 1'b0;
   logic tx_sync_level = 1'b1;
   logic tx_sync_n;
+  int sync_delay = 0;
+  logic [255:0] sync_history = '0;
 
-  assign tx_sync_n = tx_sync_own ? tx_sync_level : rx_sync_n;
+  assign tx_sync_n = tx_sync_own ? tx_sync_level : sync_delay > 0 ? sync_history[sync_delay - 1] : rx_sync_n;
+
+  always @(posedge tick) begin
+    sync_history <= {sync_history[254:0], rx_sync_n === 1'b1};
+  end
 
   // model data
   logic [31:0] chirp_file [512];
@@ -71,6 +87,7 @@
   longint multiframe_origin = 0;
   longint block_origin = -1;
   int window_parity = 0;
+  int release_delay = 64;
 
   clock_source u_clocks (
     .start        (clocks_on),
@@ -90,7 +107,7 @@
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_n),
     .scan_clk      (1'b0),
-    .test_mode     (1'b0),
+    .test_mode     (test_mode),
     .scan_en       (1'b0),
     .scan_in       (2'b00),
     .scan_out      (scan_out),
@@ -119,13 +136,13 @@
     .lane             (3'd0),
     .epoch_ns         (tx_epoch_ns),
     .frame_ns         (frame_ns),
-    .skew             (5'd0),
+    .skew             (tx_skew),
     .slip             (5'd0),
     .scramble         (tx_scramble),
     .sync_n           (tx_sync_n),
     .pattern          (pattern),
     .inject           (0),
-    .spoil_ilas       (0),
+    .spoil_ilas       (spoil_ilas),
     .data             (tx_data),
     .first_data_frame (first_data_frame)
   );
@@ -258,7 +275,7 @@
     bc_block = 1'b0;
     bc_chirp = '0;
     bc_spec = '0;
-    offset = cycle - multiframe_origin - RELEASE_DELAY;
+    offset = cycle - multiframe_origin - release_delay;
     if (multiframe_origin > 0 && offset >= 0 && offset % 128 == 0) begin
       bc_release = 1'b1;
     end
@@ -350,10 +367,14 @@
   end
 
   // status pulses
+  int eb_errors_expected = 0;
+  longint eb_error_cycles [$];
+
   always @(posedge tick) begin
     if (core_high_ticks > 3) begin
       if (st_eb_error) begin
         eb_errors++;
+        eb_error_cycles.push_back(cycle);
       end
       if (st_code_error) begin
         code_errors++;
@@ -383,6 +404,7 @@
   typedef enum {
     LINK_UP,
     RUNNING,
+    STOPPED,
     SYNC_HIGH
   } condition_t;
 
@@ -390,6 +412,7 @@
     case (condition)
       LINK_UP: return st_link_up === 1'b1;
       RUNNING: return st_running === 1'b1;
+      STOPPED: return st_running === 1'b0;
       default: return rx_sync_n === 1'b1;
     endcase
   endfunction
@@ -418,7 +441,11 @@
     rx_rst_n = 1'b1;
     ticks(20);
     multiframe_origin = cycle + 10;
-    tx_epoch_ns = real'(multiframe_origin - TX_LEAD) * period_ns;
+    set_lead(TX_LEAD);
+  endtask
+
+  task automatic set_lead(int lead);
+    tx_epoch_ns = real'(multiframe_origin - lead) * period_ns;
   endtask
 
   task automatic pulse_rx_reset();
@@ -433,23 +460,63 @@
     bc_link = 1'b1;
   endtask
 
-  // Blocks start at the first release after the lane runs. The release
-  // reads the multiframe that the transmitter began TX_LEAD + RELEASE_DELAY
-  // cycles earlier, so the window parity is that multiframe's.
-  task automatic start_blocks();
-    longint start;
+  // The first start after SYNC~ deasserts is due at the first release after
+  // the fifth multiframe boundary. Blocks start on that release, so block 0
+  // holds the link's first sample, which the transmitter began TX_LEAD +
+  // release_delay cycles earlier, and the window parity is that multiframe's.
+  longint sync_rise_cycle = -1;
+  bit sync_last = 1'b0;
+
+  always @(posedge tick) begin
+    if (rx_sync_n === 1'b1 && !sync_last) begin
+      sync_rise_cycle = cycle;
+    end
+    sync_last = rx_sync_n === 1'b1;
+  end
+
+  function automatic longint release_after(longint after);
+    longint offset;
+    offset = after - multiframe_origin - release_delay;
+    return multiframe_origin + release_delay + (offset + 127) / 128 * 128;
+  endfunction
+
+  task automatic due_release(output longint due);
+    wait_for(SYNC_HIGH, 2000, "rx_sync_n deasserted");
+    @(posedge tick);
+    due = release_after(sync_rise_cycle + START_OFFSET);
+  endtask
+
+  task automatic resume_blocks(longint start);
     longint multiframe;
-    wait_for(LINK_UP, 2000, "st_link_up");
-    wait_for(RUNNING, 400, "st_running");
-    start = multiframe_origin + RELEASE_DELAY + ((cycle - multiframe_origin - RELEASE_DELAY) / 128 + 1) * 128;
-    multiframe = (start - RELEASE_DELAY - multiframe_origin) / 128;
+    multiframe = (start - release_delay - multiframe_origin) / 128;
     window_parity = int'(multiframe % 2);
     block_origin = start;
     until_cycle(start);
+    powers_on = 1'b1;
   endtask
 
+  task automatic start_blocks();
+    longint start;
+    due_release(start);
+    resume_blocks(start);
+    if (st_link_up !== 1'b1 || st_running !== 1'b0) begin
+      fail($sformatf("at the due release: st_link_up %b st_running %b", st_link_up, st_running));
+    end
+    until_cycle(start + RUNNING_DELAY - 1);
+    if (st_running !== 1'b0) begin
+      fail($sformatf("st_running %b before the due release at cycle %0d", st_running, start));
+    end
+    @(posedge tick);
+    if (st_running !== 1'b1) begin
+      fail($sformatf("no start at the due release at cycle %0d, %0d cycles after SYNC~ rose",
+                     start, start - sync_rise_cycle));
+    end
+  endtask
+
+  // powers already under way are not judged
   task automatic stop_blocks();
     block_origin = -1;
+    powers_on = 1'b0;
   endtask
 
   task automatic check_running(int blocks);
@@ -474,6 +541,17 @@
       fail($sformatf("%0d powers checked in the first six blocks, expected 512", first_powers));
     end
 
+    // bc_block stops for three blocks while the lane runs, and comes back on
+    // a release: the lane counts its blocks afresh
+    stop_blocks();
+    ticks(3 * 1024);
+    resume_blocks(release_after(cycle + 1));
+    check_running(5);
+    if (powers_checked - first_powers != 256) begin
+      fail($sformatf("%0d powers after bc_block came back, expected 256", powers_checked - first_powers));
+    end
+    first_powers = int'(powers_checked);
+
     // the link stays up on the rx side while the core side is reset
     @(posedge tick);
     core_rst_n = 1'b0;
@@ -538,6 +616,19 @@
   task automatic test_resync();
     line_slip = 13;
     power_on(1'b0);
+
+    // in test mode the link side runs on scan_clk, which is held here
+    test_mode = 1'b1;
+    raise_link();
+    for (int t = 0; t < 1000; t++) begin
+      @(posedge tick);
+      if (rx_sync_n !== 1'b0) begin
+        fail("SYNC~ deasserted in test mode with scan_clk held");
+        break;
+      end
+    end
+    bc_link = 1'b0;
+    test_mode = 1'b0;
     for (int trial = 0; trial < 8; trial++) begin
       longint frame;
       raise_link();
@@ -560,7 +651,21 @@
         end
       end
     end
+    // an ILAS whose second multiframe lacks K28.4 brings no link up, and
+    // SYNC~ is asserted again for the next one
+    spoil_ilas = 1;
     raise_link();
+    wait_for(SYNC_HIGH, 2000, "rx_sync_n deasserted");
+    for (int t = 0; t < 1000 && rx_sync_n === 1'b1; t++) begin
+      @(posedge tick);
+      if (st_link_up !== 1'b0) begin
+        fail("link up from an ILAS without K28.4");
+        break;
+      end
+    end
+    if (rx_sync_n !== 1'b0) begin
+      fail("SYNC~ not asserted again after an ILAS without K28.4");
+    end
     start_blocks();
     check_running(5);
     if (powers_checked != 256) begin
@@ -631,12 +736,18 @@
     end
   endtask
 
-  // A release in the cycle in which the lane shows its link up comes before
-  // the first entry can be written, so the lane must start at a later one.
+  // A release in the cycle in which the lane shows its link up is at another
+  // phase of the multiframe clock, as after a new release delay. The lane
+  // must assert SYNC~ at once, relink with no error and start at the due
+  // release of the relink. A new delay while running does the same, and one
+  // that comes while SYNC~ is asserted is only taken as the new phase.
   task automatic test_early_release();
     power_on(1'b0);
     release_at_link_up = 1'b1;
     raise_link();
+    wait (early_releases == 1);
+    release_at_link_up = 1'b0;
+    expect_sync_drop("a release at link up");
     start_blocks();
     check_running(5);
     if (early_releases != 1) begin
@@ -645,11 +756,126 @@
     if (powers_checked != 256) begin
       fail($sformatf("%0d powers checked, expected 256", powers_checked));
     end
+
+    // a new delay while running
+    stop_blocks();
+    release_delay = MOVED_DELAY;
+    until_cycle(release_after(cycle));
+    expect_sync_drop("a new release delay");
+    wait_for(STOPPED, 200, "stop on the relink");
+    start_blocks();
+    check_running(5);
+
+    // the reset value again, written while the link is reset
+    stop_blocks();
+    @(negedge rx_clk[0]);
+    rx_rst_n = 1'b0;
+    ticks(20);
+    release_delay = 64;
+    until_cycle(release_after(cycle) + 8);
+    @(negedge rx_clk[0]);
+    rx_rst_n = 1'b1;
+    start_blocks();
+    check_running(5);
+    if (powers_checked != 3 * 256) begin
+      fail($sformatf("%0d powers checked, expected 768", powers_checked));
+    end
+  endtask
+
+  // SYNC~ is asserted by the release now on the bench's inputs
+  task automatic expect_sync_drop(string what);
+    ticks(SYNC_DROP_DELAY - 1);
+    if (rx_sync_n !== 1'b1) begin
+      fail($sformatf("%s: SYNC~ asserted early", what));
+    end
+    @(posedge tick);
+    if (rx_sync_n !== 1'b0) begin
+      fail($sformatf("%s: SYNC~ not asserted", what));
+    end
+  endtask
+
+  // A lane that misses its due release flags it there and at every later
+  // release, one pulse each, and stays stopped with its link up. Pulses are
+  // checked from the due release for 'releases' releases.
+  task automatic expect_missed(string what, int releases, bit up_at_due);
+    longint due;
+    int pulses;
+    due_release(due);
+    until_cycle(due - 1);
+    pulses = eb_error_cycles.size();
+    for (longint at = due; at < due + (releases - 1) * 128 + EB_ERROR_DELAY + 4; at++) begin
+      bit expected;
+      @(posedge tick);
+      expected = (cycle - EB_ERROR_DELAY - due) % 128 == 0 && cycle - EB_ERROR_DELAY >= due;
+      if (st_eb_error !== expected) begin
+        fail($sformatf("%s: st_eb_error %b at %0d cycles after the due release", what, st_eb_error, cycle - due));
+      end
+      if (st_running !== 1'b0) begin
+        fail($sformatf("%s: st_running %b after a missed start", what, st_running));
+        break;
+      end
+      if (st_link_up !== 1'b1 && (up_at_due || cycle > due + 128)) begin
+        fail($sformatf("%s: st_link_up %b after the due release", what, st_link_up));
+        break;
+      end
+    end
+    eb_errors_expected += releases;
+    note($sformatf("%s: missed the due release %0d cycles after SYNC~ rose, %0d pulses", what, due - sync_rise_cycle,
+                   eb_error_cycles.size() - pulses));
+  endtask
+
+  task automatic relink();
+    pulse_rx_reset();
+    wait_for(SYNC_HIGH, 2000, "rx_sync_n deasserted");
+  endtask
+
+  // The first entry comes after the due release, once because the
+  // transmitter sees SYNC~ a multiframe late and once from line skew, or
+  // the buffer already holds 32 entries there because the converters lead
+  // by too much. Each misses, and a relink on time then starts. A later
+  // underflow is an ordinary error, after which the lane starts again at a
+  // release without a relink.
+  task automatic test_late_start();
+    longint pulses;
+    power_on(1'b0);
+    sync_delay = 128;
+    raise_link();
+    expect_missed("SYNC~ seen a multiframe late", 5, 1'b0);
+
+    sync_delay = 0;
+    tx_skew = 5'(LATE_SKEW);
+    relink();
+    expect_missed($sformatf("skew of %0d frames", LATE_SKEW), 3, 1'b1);
+
+    tx_skew = 5'd0;
+    pulse_rx_reset();
+    set_lead(FULL_LEAD);
+    expect_missed($sformatf("lead of %0d cycles", FULL_LEAD), 3, 1'b1);
+
+    pulse_rx_reset();
+    set_lead(TX_LEAD);
+    start_blocks();
+    check_running(5);
+    if (powers_checked != 256) begin
+      fail($sformatf("%0d powers checked, expected 256", powers_checked));
+    end
+
+    // lane 0's clock stops for 40 frames, so the buffer runs dry
+    stop_blocks();
+    pulses = eb_error_cycles.size();
+    rx_shift_ns[0] += 40.0 * frame_ns;
+    wait_for(STOPPED, 400, "stop on underflow");
+    eb_errors_expected++;
+    wait_for(RUNNING, 400, "start after an underflow");
+    ticks(4 * 128);
+    if (eb_error_cycles.size() - pulses != 1 || st_running !== 1'b1) begin
+      fail($sformatf("%0d st_eb_error pulses after an underflow, expected 1", eb_error_cycles.size() - pulses));
+    end
   endtask
 
   task automatic finish_bench();
-    if (eb_errors != 0) begin
-      fail($sformatf("%0d st_eb_error pulses", eb_errors));
+    if (eb_errors != eb_errors_expected) begin
+      fail($sformatf("%0d st_eb_error pulses, expected %0d", eb_errors, eb_errors_expected));
     end
     note($sformatf("%0d powers checked, %0d code errors", powers_checked, code_errors));
     if (error_count != 0) begin
@@ -684,6 +910,7 @@
       "resync": test_resync();
       "alignment": test_alignment();
       "early_release": test_early_release();
+      "late_start": test_late_start();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
diff -ruN a/tests/unit/link_tb.sv b/tests/unit/link_tb.sv
--- a/tests/unit/link_tb.sv
+++ b/tests/unit/link_tb.sv
@@ -257,6 +257,16 @@
     end
   endtask
 
+  // bc_link rises on a multiframe boundary, RELEASE_PHASE cycles before a
+  // release, as the top drives it
+  task automatic raise_link();
+    while (cycle % MULTIFRAME != MULTIFRAME - 1) begin
+      @(posedge core_clk);
+    end
+    #1;
+    bc_link = 1'b1;
+  endtask
+
   task automatic pulse_bad();
     @(posedge rx_clk);
     inject_bad = 1'b1;
@@ -408,7 +418,7 @@
     core_cycles(30 * MULTIFRAME);
     check(sync_rises == 0 && rx_sync_n === 1'b0, "SYNC~ held asserted while bc_link is low");
     check(u_dut.cgs_done === 1'b1, "code group synchronization on K28.5");
-    bc_link = 1'b1;
+    raise_link();
     core_cycles(8 * MULTIFRAME);
     check(sync_rises == 0 && rx_sync_n === 1'b0, "SYNC~ held asserted while the lane is disabled");
     cfg_enable = 1'b1;
@@ -464,7 +474,7 @@
     check(eb_errors == eb_before && code_errors == code_before, "bc_link low gives no error pulse");
     cfg_descramble = 1'b1;
     scramble = 1'b1;
-    bc_link = 1'b1;
+    raise_link();
     wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
     check(seen, "scrambled: lane starts");
     core_cycles(8);
@@ -483,10 +493,12 @@
     code_before = code_errors;
     eb_before = eb_errors;
     core_rst_n = 1'b0;
+    bc_link = 1'b0;
     core_cycles(2);
     check(rx_sync_n === 1'b0 && running === 1'b0 && sample_valid === 1'b0, "core reset asserts SYNC~ and stops the lane");
     core_cycles(38);
     core_rst_n = 1'b1;
+    raise_link();
     wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
     check(seen, "lane rejoins after core reset");
     core_cycles(8);
diff -ruN a/tests/unit/link_tx_model.sv b/tests/unit/link_tx_model.sv
--- a/tests/unit/link_tx_model.sv
+++ b/tests/unit/link_tx_model.sv
@@ -23,7 +23,8 @@
 
   // read by the testbench
   tx_state_t   state = TX_CGS;
-  int unsigned frame = 0;
+  // The multiframe clock leads the receiver's by about 63 core cycles.
+  int unsigned frame = 16;
   int unsigned first_data_frame = 0;
   int unsigned data_starts = 0;
   int unsigned count_a = 0;
@@ -133,7 +134,7 @@
           state = TX_DATA;
           first_data_frame = frame + 1;
           data_starts++;
-          history = 15'd0;
+          history = 15'h7F80;
           last_control = 1'b1;
         end
       end
