diff -ru a/tb/deskew_bind_rtl.sv b/tb/deskew_bind_rtl.sv
--- a/tb/deskew_bind_rtl.sv
+++ b/tb/deskew_bind_rtl.sv
@@ -1,4 +1,6 @@
+// fill: entries that the read side sees written and not yet read
 bind cts_lane deskew_probe u_deskew_probe (
   .valid  (sample_valid),
-  .sample ({sample_im, sample_re})
+  .sample ({sample_im, sample_re}),
+  .fill   (u_link.u_elastic_buffer.write_copy - u_link.u_elastic_buffer.read_pointer)
 );
diff -ru a/tb/deskew_probe.sv b/tb/deskew_probe.sv
--- a/tb/deskew_probe.sv
+++ b/tb/deskew_probe.sv
@@ -1,5 +1,6 @@
 module deskew_probe (
   input logic        valid,
-  input logic [15:0] sample
+  input logic [15:0] sample,
+  input logic [5:0]  fill
 );
 endmodule
diff -ru a/tb/deskew_tb.sv b/tb/deskew_tb.sv
--- a/tb/deskew_tb.sv
+++ b/tb/deskew_tb.sv
@@ -39,6 +39,7 @@
   logic tick;
   logic axi_tick;
   real axi_tick_ns;
+  logic line_clk [8];
   logic rx_clk [8];
   longint cycle;
 
@@ -78,6 +79,7 @@
   // design by 'lead' core cycles. A lane's own transmitter may be moved a
   // multiframe from it, which lane_offset records.
   int lead = TX_LEAD;
+  bit plain_links = 1'b0;
   int release_delay = RESET_DELAY;
   real tx_epoch_ns = 0.0;
   real lane_epoch_ns [8] = '{8{0.0}};
@@ -95,12 +97,22 @@
   longint first_data_frame [8];
   logic [19:0] tx_data [8];
 
+  // Line slips (design review E2). The transmitter and its line run on
+  // line_clk, and the receiver's rx_clk follows it but for a slip: a pause
+  // of slip_words cycles drops that many line words, and as many extra
+  // cycles inside the line's low phase take the word on the line again.
+  int slip_words [8] = '{8{0}};
+  bit slip_gain [8] = '{8{1'b0}};
+  longint slip_start [8] = '{8{0}};
+
   // what the probes saw
   logic [7:0] running;
   logic [7:0] eb_error;
   logic [7:0] lane_release;
   logic [7:0] sample_valid;
   logic [15:0] sample [8];
+  logic [7:0] code_error;
+  logic [5:0] fill [8];
   longint rise_cycle [8];
   longint rise_frame [8];
   longint rise_first [8] = '{8{-1}};
@@ -113,6 +125,13 @@
   int eb_errors [8] = '{8{0}};
   int eb_errors_at_sync [8] = '{8{0}};
   int releases [8] = '{8{0}};
+  int code_errors [8] = '{8{0}};
+  longint code_last [8] = '{8{-1}};
+  longint release_last [8] = '{8{-1}};
+  longint error_release [8] = '{8{0}};
+  bit error_coded [8] = '{8{1'b0}};
+  int sync_falls [8] = '{8{0}};
+  int sync_rises [8] = '{8{0}};
   logic [15:0] reads [8][READS];
   int read_count [8] = '{8{0}};
 
@@ -139,7 +158,7 @@
     .tick         (tick),
     .axi_tick     (axi_tick),
     .axi_tick_ns  (axi_tick_ns),
-    .rx_clk       (rx_clk),
+    .rx_clk       (line_clk),
     .cycle        (cycle)
   );
 
@@ -220,8 +239,37 @@
     logic [19:0] held_out;
     int head = 0;
 
+    logic rx_gate = 1'b1;
+    logic rx_extra = 1'b0;
+
+    assign rx_clk[n] = (line_clk[n] & rx_gate) | rx_extra;
+
+    // Both are changed while line_clk is low, so rx_clk has no short pulse
+    // but the extra ones, which keep the core phase of its other edges.
+    initial begin
+      forever begin
+        wait (slip_words[n] != 0);
+        @(negedge line_clk[n]);
+        slip_start[n] = cycle;
+        if (slip_gain[n]) begin
+          repeat (slip_words[n]) begin
+            #(period_ns);
+            rx_extra = 1'b1;
+            #(period_ns / 2.0);
+            rx_extra = 1'b0;
+            @(negedge line_clk[n]);
+          end
+        end else begin
+          rx_gate = 1'b0;
+          repeat (slip_words[n]) @(negedge line_clk[n]);
+          rx_gate = 1'b1;
+        end
+        slip_words[n] = 0;
+      end
+    end
+
     jesd_transmitter u_tx (
-      .clk              (rx_clk[n]),
+      .clk              (line_clk[n]),
       .lane             (3'(n)),
       .epoch_ns         (lane_epoch_ns[n]),
       .frame_ns         (frame_ns),
@@ -244,12 +292,12 @@
       held_out = 20'd0;
     end
 
-    always @(posedge rx_clk[n]) begin
+    always @(posedge line_clk[n]) begin
       held[head] = tx_data[n];
       head = (head + 1) % LINE_FRAMES;
     end
 
-    always @(negedge rx_clk[n]) begin
+    always @(negedge line_clk[n]) begin
       held_out = held[head];
     end
 
@@ -301,6 +349,19 @@
   assign sample[5] = dut.u_lane5.u_deskew_probe.sample;
   assign sample[6] = dut.u_lane6.u_deskew_probe.sample;
   assign sample[7] = dut.u_lane7.u_deskew_probe.sample;
+  assign code_error = {dut.u_lane7.st_code_error, dut.u_lane6.st_code_error, dut.u_lane5.st_code_error,
+                       dut.u_lane4.st_code_error, dut.u_lane3.st_code_error, dut.u_lane2.st_code_error,
+                       dut.u_lane1.st_code_error, dut.u_lane0.st_code_error};
+
+  // The netlist views leave the fill unconnected, and it reads unknown there.
+  assign fill[0] = dut.u_lane0.u_deskew_probe.fill;
+  assign fill[1] = dut.u_lane1.u_deskew_probe.fill;
+  assign fill[2] = dut.u_lane2.u_deskew_probe.fill;
+  assign fill[3] = dut.u_lane3.u_deskew_probe.fill;
+  assign fill[4] = dut.u_lane4.u_deskew_probe.fill;
+  assign fill[5] = dut.u_lane5.u_deskew_probe.fill;
+  assign fill[6] = dut.u_lane6.u_deskew_probe.fill;
+  assign fill[7] = dut.u_lane7.u_deskew_probe.fill;
 
   logic [7:0] running_before = 8'h00;
   logic [7:0] sync_before = 8'h00;
@@ -312,15 +373,23 @@
     for (int n = 0; n < 8; n++) begin
       if (core_rst_n && rx_sync_n[n] === 1'b1 && sync_before[n] !== 1'b1) begin
         sync_cycle[n] = cycle;
+        sync_rises[n]++;
         eb_errors_at_sync[n] = eb_errors[n];
         rise_first[n] = -1;
         error_first[n] = -1;
       end
       if (rx_sync_n[n] !== 1'b1 && sync_before[n] === 1'b1) begin
         sync_fall[n] = cycle;
+        sync_falls[n]++;
       end
       if (core_rst_n && lane_release[n] === 1'b1) begin
         releases[n]++;
+        release_last[n] = cycle;
+      end
+      if (core_rst_n && code_error[n] === 1'b1) begin
+        code_errors[n]++;
+        code_last[n] = cycle;
+        error_coded[n] |= error_last[n] >= cycle - 8;
       end
       if (core_rst_n && running[n] === 1'b1 && running_before[n] !== 1'b1) begin
         rise_cycle[n] = cycle;
@@ -337,6 +406,8 @@
       if (core_rst_n && eb_error[n] === 1'b1) begin
         eb_errors[n]++;
         error_last[n] = cycle;
+        error_release[n] = cycle - release_last[n];
+        error_coded[n] = code_last[n] >= cycle - 8;
         if (error_first[n] < 0) begin
           error_first[n] = cycle;
         end
@@ -388,9 +459,11 @@
 
   // moves lane n to a new random phase by stretching its clock
   function automatic void new_phase(int n);
-    real target;
+    move_phase(n, random_phase());
+  endfunction
+
+  function automatic void move_phase(int n, real target);
     real step;
-    target = random_phase();
     step = target - rx_phase_ns[n];
     while (step < 0.0) begin
       step += frame_ns;
@@ -406,11 +479,15 @@
   endfunction
 
   // a link reset of lane n, which comes back at a new skew and phase
-  task automatic link_reset(int n, int value, bit shortest);
+  task automatic link_reset(int n, int value, bit shortest, real phase_ns = -1.0);
     @(negedge rx_clk[n]);
     rx_rst_n[n] = 1'b0;
     set_skew(n, value);
-    new_phase(n);
+    if (phase_ns < 0.0) begin
+      new_phase(n);
+    end else begin
+      move_phase(n, phase_ns);
+    end
     repeat (RX_RESET_CYCLES + (shortest ? 0 : random_range(0, 8))) @(negedge rx_clk[n]);
     rx_rst_n[n] = 1'b1;
   endtask
@@ -641,6 +718,13 @@
     plan_delay.push_back(delay);
   endfunction
 
+  // line slips: words lost or gained, and the skews they are made at
+  localparam int SLIP_WORDS [8] = '{1, 2, 16, 31, 33, 1, 2, 16};
+  localparam bit SLIP_GAINED [8] = '{0, 0, 0, 0, 0, 1, 1, 1};
+  localparam int SLIP_SKEWS [3] = '{0, 8, 16};
+  localparam int OVERFLOW_OFFSETS = 16;
+  localparam int OVERFLOW_WINDOW = 4;
+
   // Leads at the ends of the window, each with the skew that is nearest
   // its edge. Late lanes at lead 63: up to 20 cycles they start with the
   // others, from 24 they miss, and in between the clock phase decides.
@@ -758,6 +842,50 @@
     return 1'b1;
   endfunction
 
+  // Checks that lane n, stopped by the st_eb_error pulse at 'error_at',
+  // relinked by itself: SYNC~ asserted within two cycles of the pulse, held
+  // for at least 64 cycles and deasserted at the phase of 'phase_ref', a
+  // cycle at which the lane deasserted it before.
+  localparam int SYNC_HOLD = 64;
+  localparam int SYNC_AFTER_ERROR = 2;
+
+  int sync_delay_low = 99;
+  int sync_delay_high = -1;
+  longint sync_held_low = 1000000;
+
+  function automatic bit check_relink(string label, int n, longint error_at, longint phase_ref);
+    longint after;
+    longint held;
+    after = sync_fall[n] - error_at;
+    held = sync_cycle[n] - sync_fall[n];
+    if (error_at < 0 || after < 0 || after > SYNC_AFTER_ERROR) begin
+      fail($sformatf("%s: lane %0d asserts SYNC~ at cycle %0d, %0d after its st_eb_error pulse at %0d", label, n,
+                     sync_fall[n], after, error_at));
+      return 1'b0;
+    end
+    sync_delay_low = (int'(after) < sync_delay_low) ? int'(after) : sync_delay_low;
+    sync_delay_high = (int'(after) > sync_delay_high) ? int'(after) : sync_delay_high;
+    if (held < SYNC_HOLD) begin
+      fail($sformatf("%s: lane %0d holds SYNC~ for %0d cycles", label, n, held));
+      return 1'b0;
+    end
+    sync_held_low = (held < sync_held_low) ? held : sync_held_low;
+    if ((sync_cycle[n] - phase_ref) % MULTIFRAME != 0) begin
+      fail($sformatf("%s: lane %0d deasserts SYNC~ at cycle %0d, %0d cycles off its link-up phase", label, n,
+                     sync_cycle[n], (sync_cycle[n] - phase_ref) % MULTIFRAME));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // A RELEASE_DELAY write can follow a line slip of two words lost on
+  // delay_slip_lane, 'delay_slip_wait' cycles after the lane asserts SYNC~,
+  // or after it deasserts it again with delay_slip_up.
+  int delay_slip_lane = -1;
+  int delay_slip_wait = 0;
+  bit delay_slip_up = 1'b0;
+  longint slip_sync_fall;
+
   task automatic trial(string label, kind_t kind, int lane, skews_t skews, bit shortest, outcomes_t outcome,
                        int lead_value, int delay);
     int since [8];
@@ -791,6 +919,21 @@
       end
       DELAY: begin
         lanes = (delay != release_delay) ? 8'hFF : 8'h00;
+        if (delay_slip_lane >= 0) begin
+          slip_sync_fall = sync_fall[delay_slip_lane];
+          apply_slips(8'h01 << delay_slip_lane, 2, 1'b0);
+          while (sync_fall[delay_slip_lane] == slip_sync_fall && cycle < mark + RUN_LIMIT) begin
+            @(posedge tick);
+          end
+          if (sync_fall[delay_slip_lane] == slip_sync_fall) begin
+            fail($sformatf("%s: lane %0d did not relink by itself on its slip", label, delay_slip_lane));
+          end else if (delay_slip_up) begin
+            while (sync_cycle[delay_slip_lane] < sync_fall[delay_slip_lane] && cycle < mark + RUN_LIMIT) begin
+              @(posedge tick);
+            end
+          end
+          ticks(delay_slip_wait);
+        end
         write_register(REG_RELEASE_DELAY, 32'(delay));
         release_delay = delay;
       end
@@ -821,7 +964,7 @@
         end
         lead = lead_value;
         release_delay = RESET_DELAY;
-        tx_scramble = random_range(0, 1);
+        tx_scramble = plain_links ? 1'b0 : 1'(random_range(0, 1));
         ticks(CORE_RESET_CYCLES + (shortest ? 0 : random_range(0, 16)));
         core_rst_n = 1'b1;
         rx_rst_n = 8'hFF;
@@ -897,6 +1040,10 @@
         good &= check_start(label, n, due[n]);
       end
     end
+    if (kind == DELAY && delay_slip_lane >= 0 && eb_errors[delay_slip_lane] == eb_before[delay_slip_lane]) begin
+      fail($sformatf("%s: lane %0d did not flag its slip", label, delay_slip_lane));
+      good = 1'b0;
+    end
     good &= (error_count == errors_before);
     record(label, lanes, missed | (~lanes & ~running), beyond != 8'h00, expectation(lanes, outcome), good);
   endtask
@@ -939,8 +1086,8 @@
 
   // An underflow (the transmitter a multiframe later) or an overflow (a
   // multiframe earlier) 'after' releases after the start of a lane that
-  // rejoined alone. The lane must stop with one error and start again at
-  // the next release with the same latency.
+  // rejoined alone. The lane must stop with one error, relink by itself and
+  // start at the due release of the relink with the same latency.
   task automatic slip_trial(string label, int lane, int lane_skew, bit earlier, int after);
     int since [8];
     int falls_before [8];
@@ -948,7 +1095,7 @@
     int errors_before;
     longint mark;
     longint first;
-    longint due;
+    longint phase_ref;
     logic [7:0] was_running;
     bit done;
     bit good;
@@ -971,11 +1118,11 @@
     end
     first = rise_cycle[lane];
     eb_before[lane] = eb_errors[lane];
+    phase_ref = sync_cycle[lane];
 
     // the move starts 8 cycles after a release
     ticks(int'(first + after * MULTIFRAME + 8 - cycle));
     move_transmitter(lane, earlier);
-    due = first + (after + 1) * MULTIFRAME;
     begin
       longint deadline;
       deadline = cycle + RUN_LIMIT;
@@ -1009,9 +1156,10 @@
                        expected_latency()));
         good = 1'b0;
       end
-      if (rise_cycle[lane] != due) begin
-        fail($sformatf("%s: lane %0d starts again at cycle %0d, not at the next release %0d", label, lane,
-                       rise_cycle[lane], due));
+      good &= check_relink(label, lane, error_last[lane], phase_ref);
+      if (rise_cycle[lane] != sync_cycle[lane] + due_offset()) begin
+        fail($sformatf("%s: lane %0d starts again at cycle %0d, not at the due release %0d of its relink", label,
+                       lane, rise_cycle[lane], sync_cycle[lane] + due_offset()));
         good = 1'b0;
       end
       if (error_last[lane] >= rise_cycle[lane] || running[lane] !== 1'b1) begin
@@ -1026,7 +1174,7 @@
     end
     good &= errors_before == error_count;
     record(label, 8'h01 << lane, ~running, 1'b0,
-           $sformatf("lane %0d: %0s, start at the next release", lane, earlier ? "overflow" : "underflow"), good);
+           $sformatf("lane %0d: %0s, relink, start at its due release", lane, earlier ? "overflow" : "underflow"), good);
   endtask
 
   // ERROR after a W1C clear of its elastic buffer bits, with LINK_STATUS
@@ -1054,6 +1202,246 @@
     record(label, 8'h00, ~running, 1'b0, $sformatf("ERROR %02h after clears", flagging), good);
   endtask
 
+  // Patterns for the line slips. The real sample counts the frames and the
+  // imaginary one never changes, so that an unscrambled transmitter sends
+  // /A/ at the end of every multiframe and /F/ at every other frame end.
+  localparam logic [7:0] STEADY_IM = 8'h5A;
+
+  function automatic void steady_pattern(int n);
+    for (int i = 0; i < 64; i++) begin
+      pattern[n][i] = {STEADY_IM, 8'(4 * i + n)};
+    end
+  endfunction
+
+  // what each slip did, for the tally
+  string slip_lines [$];
+
+  task automatic apply_slips(logic [7:0] lanes, int words, bit gain);
+    for (int n = 0; n < 8; n++) begin
+      if (lanes[n]) begin
+        slip_gain[n] = gain;
+        slip_words[n] = words;
+      end
+    end
+    for (int n = 0; n < 8; n++) begin
+      while (slip_words[n] != 0) begin
+        @(posedge tick);
+      end
+    end
+  endtask
+
+  // Waits until every lane in 'lanes' has started 'since' rises and read
+  // its first samples, or RUN_LIMIT cycles.
+  task automatic wait_restart(logic [7:0] lanes, int since [8]);
+    longint deadline;
+    bit done;
+    deadline = cycle + RUN_LIMIT;
+    done = 1'b0;
+    while (!done && cycle < deadline) begin
+      @(posedge tick);
+      done = 1'b1;
+      for (int n = 0; n < 8; n++) begin
+        if (lanes[n] && !(rises[n] > since[n] && read_count[n] == READS)) begin
+          done = 1'b0;
+        end
+      end
+    end
+  endtask
+
+  // Checks a lane after a slip that started at 'mark': one st_eb_error
+  // pulse, a relink by itself, one start at its due release at the common
+  // latency. Adds a line on what was seen to the tally.
+  function automatic bit check_slipped(string label, int n, string what, int fill_at, longint phase_ref,
+                                       int since, int eb_before, int code_before, int falls_before,
+                                       int rises_before);
+    bit good;
+    string cause;
+    longint detected;
+    good = 1'b1;
+    detected = error_last[n] - slip_start[n];
+    if (eb_errors[n] == eb_before) begin
+      fail($sformatf("%s: lane %0d did not flag the slip with st_eb_error (%0d st_code_error pulses)", label, n,
+                     code_errors[n] - code_before));
+      cause = "not flagged";
+      good = 1'b0;
+    end else if (eb_errors[n] != eb_before + 1) begin
+      fail($sformatf("%s: lane %0d gave %0d st_eb_error pulses", label, n, eb_errors[n] - eb_before));
+      good = 1'b0;
+    end
+    if (good && (sync_falls[n] != falls_before + 1 || sync_rises[n] != rises_before + 1)) begin
+      fail($sformatf("%s: lane %0d asserted SYNC~ %0d times and deasserted it %0d times, the last fall at cycle %0d",
+                     label, n, sync_falls[n] - falls_before, sync_rises[n] - rises_before, sync_fall[n]));
+      good = 1'b0;
+    end
+    if (good) begin
+      good &= check_relink(label, n, error_last[n], phase_ref);
+      cause = error_coded[n] ? "alignment" : "buffer";
+    end
+    if (rises[n] != since + 1) begin
+      fail($sformatf("%s: lane %0d started %0d times after the slip", label, n, rises[n] - since));
+      good = 1'b0;
+    end else begin
+      good &= check_start(label, n, sync_cycle[n] + due_offset());
+    end
+    slip_lines.push_back($sformatf("%0s, lane %0d, skew %0d, fill %0s: %0s, st_eb_error +%0d, %0d code errors, SYNC~ +%0d for %0d, error %0d after a release, start at due %0s",
+                                   what, n, skew[n], (fill_at < 0) ? "-" : $sformatf("%0d", fill_at), cause,
+                                   detected, code_errors[n] - code_before, sync_fall[n] - error_last[n],
+                                   sync_cycle[n] - sync_fall[n], error_release[n], good ? "yes" : "no"));
+    return good;
+  endfunction
+
+  // Line slips of 'words' line words lost or gained, on the lanes in
+  // 'lanes' at once, each first relinked at its skew in 'skews' and a new
+  // clock phase, then slipped at a random time. Every slipped lane must
+  // relink by itself and start at its due release at the common latency,
+  // and the other lanes keep running.
+  task automatic line_slip_trial(string label, logic [7:0] lanes, skews_t skews, int words, bit gain);
+    int since [8];
+    int falls_before [8];
+    int eb_before [8];
+    int code_before [8];
+    int sync_falls_before [8];
+    int sync_rises_before [8];
+    int fill_at [8];
+    int errors_before;
+    longint phase_ref [8];
+    longint mark;
+    logic [7:0] relinked;
+    logic [7:0] was_running;
+    bit done;
+    bit good;
+    string what;
+
+    errors_before = error_count;
+    ticks(random_range(BLOCK / 2, BLOCK));
+    since = rises;
+    mark = cycle;
+    relinked = 8'h00;
+    for (int n = 0; n < 8; n++) begin
+      if (lanes[n] && skews[n] != KEEP) begin
+        link_reset(n, new_skew(n, skews), 1'b0);
+        relinked[n] = 1'b1;
+      end
+    end
+    wait_verdict(relinked, since, mark, done);
+    ticks(2 * READS);
+    good = done;
+    for (int n = 0; n < 8; n++) begin
+      if (relinked[n]) begin
+        good &= check_start(label, n, sync_cycle[n] + due_offset());
+      end
+    end
+    if (!good) begin
+      fail($sformatf("%s: lanes %02h did not start before the slip", label, relinked));
+    end
+
+    ticks(random_range(0, 2 * MULTIFRAME));
+    since = rises;
+    falls_before = falls;
+    eb_before = eb_errors;
+    code_before = code_errors;
+    sync_falls_before = sync_falls;
+    sync_rises_before = sync_rises;
+    was_running = running;
+    for (int n = 0; n < 8; n++) begin
+      phase_ref[n] = sync_cycle[n];
+      fill_at[n] = $isunknown(fill[n]) ? -1 : int'(fill[n]);
+    end
+    apply_slips(lanes, words, gain);
+    wait_restart(lanes, since);
+    ticks(SETTLE_CYCLES);
+
+    what = $sformatf("%0d %0s", words, gain ? "gained" : "lost");
+    for (int n = 0; n < 8; n++) begin
+      if (lanes[n]) begin
+        good &= check_slipped(label, n, what, fill_at[n], phase_ref[n], since[n], eb_before[n], code_before[n],
+                              sync_falls_before[n], sync_rises_before[n]);
+      end else begin
+        good &= check_kept(label, n, was_running[n], since[n], falls_before[n], eb_before[n]);
+      end
+    end
+    good &= errors_before == error_count;
+    record(label, lanes, ~running, 1'b0, $sformatf("%0s, relink, start at the due release", what), good);
+  endtask
+
+  // An overflow placed by the last of single gained words, one at each
+  // release at 'offset' cycles from it, on a lane whose pattern has no /A/
+  // or /F/, so that the buffer alone flags it. The rx_clk phase and the
+  // offset set where the overflow falls against the release.
+  localparam int OVERFLOW_LEAD = 22;
+
+  int overflow_offsets [int];
+
+  task automatic release_overflow_trial(string label, int lane, int phase_step, int offset);
+    int since [8];
+    int falls_before [8];
+    int eb_before [8];
+    int code_before [8];
+    int sync_falls_before [8];
+    int sync_rises_before [8];
+    int fill_at;
+    int errors_before;
+    longint phase_ref;
+    longint mark;
+    longint target;
+    logic [7:0] was_running;
+    bit done;
+    bit good;
+    int gained;
+
+    errors_before = error_count;
+    ticks(random_range(BLOCK / 2, BLOCK));
+    since = rises;
+    mark = cycle;
+    link_reset(lane, 0, 1'b0, period_ns * (real'(phase_step) + 0.5));
+    wait_verdict(8'h01 << lane, since, mark, done);
+    ticks(2 * READS);
+    good = done && check_start(label, lane, sync_cycle[lane] + due_offset());
+    if (!good) begin
+      fail($sformatf("%s: lane %0d did not start before the overflow", label, lane));
+    end
+
+    since = rises;
+    falls_before = falls;
+    eb_before = eb_errors;
+    code_before = code_errors;
+    sync_falls_before = sync_falls;
+    sync_rises_before = sync_rises;
+    was_running = running;
+    phase_ref = sync_cycle[lane];
+    fill_at = $isunknown(fill[lane]) ? -1 : int'(fill[lane]);
+    gained = 0;
+    while (eb_errors[lane] == eb_before[lane] && gained < 40) begin
+      target = release_last[lane] + MULTIFRAME - OVERFLOW_LEAD + offset;
+      while (cycle < target) begin
+        @(posedge tick);
+      end
+      apply_slips(8'h01 << lane, 1, 1'b1);
+      gained++;
+      ticks(2 * OVERFLOW_LEAD);
+    end
+    wait_restart(8'h01 << lane, since);
+    ticks(SETTLE_CYCLES);
+
+    good &= check_slipped(label, lane, $sformatf("%0d gained", gained), fill_at, phase_ref, since[lane],
+                          eb_before[lane], code_before[lane], sync_falls_before[lane], sync_rises_before[lane]);
+    if (eb_errors[lane] != eb_before[lane]) begin
+      longint at;
+      at = (error_release[lane] > MULTIFRAME / 2) ? error_release[lane] - MULTIFRAME : error_release[lane];
+      overflow_offsets[int'(at)]++;
+    end
+    for (int n = 0; n < 8; n++) begin
+      if (n != lane) begin
+        good &= check_kept(label, n, was_running[n], since[n], falls_before[n], eb_before[n]);
+      end
+    end
+    good &= errors_before == error_count;
+    record(label, 8'h01 << lane, ~running, 1'b0,
+           $sformatf("lane %0d: overflow %0d cycles from a release, relink", lane,
+                     (error_release[lane] > MULTIFRAME / 2) ? error_release[lane] - MULTIFRAME : error_release[lane]),
+           good);
+  endtask
+
   task automatic run_plan();
     foreach (plan_label[i]) begin
       trial(plan_label[i], plan_kind[i], plan_lane[i], plan_skews[i], plan_shortest[i], plan_outcome[i],
@@ -1249,6 +1637,80 @@
     slip_trial("underflow 3 releases after", 0, 0, 1'b0, 3);
     slip_trial("overflow 4 releases after", 7, SPREAD, 1'b1, 4);
 
+    // Line slips on unscrambled links. Lanes 2 to 5 send the steady pattern,
+    // so that a slip shows as a misplaced /A/ by the next multiframe end.
+    // Lanes 0, 1, 6 and 7 keep their own patterns, which give no /A/ or /F/,
+    // so that only their buffers can catch a slip.
+    plain_links = 1'b1;
+    for (int n = 2; n <= 5; n++) begin
+      steady_pattern(n);
+    end
+    plan("slips, core and link resets", BOTH, 0, '{0, 4, 8, 12, 16, 2, 10, 6}, 1'b1);
+    run_plan();
+    foreach (SLIP_WORDS[i]) begin
+      foreach (SLIP_SKEWS[j]) begin
+        int lane;
+        lane = 2 + (i + j) % 4;
+        skews = '{8{KEEP}};
+        skews[lane] = SLIP_SKEWS[j];
+        line_slip_trial($sformatf("%0d %0s, lane %0d at %0d", SLIP_WORDS[i], SLIP_GAINED[i] ? "gained" : "lost", lane,
+                                  SLIP_SKEWS[j]), 8'h01 << lane, skews, SLIP_WORDS[i], SLIP_GAINED[i]);
+      end
+    end
+
+    // several lanes at once
+    line_slip_trial("1 lost, lanes 2 to 5", 8'h3C, '{KEEP, KEEP, 0, 5, 11, SPREAD, KEEP, KEEP}, 1, 1'b0);
+    line_slip_trial("2 gained, lanes 2 and 4", 8'h14, '{KEEP, KEEP, SPREAD, KEEP, 3, KEEP, KEEP, KEEP}, 2, 1'b1);
+    line_slip_trial("16 lost, lanes 3 and 5", 8'h28, '{KEEP, KEEP, KEEP, 0, KEEP, 9, KEEP, KEEP}, 16, 1'b0);
+    line_slip_trial("33 lost, every lane", 8'hFF, '{0, 2, 4, 6, 8, 10, 12, SPREAD}, 33, 1'b0);
+    line_slip_trial("31 gained, lanes 0, 1, 6, 7", 8'hC3, '{SPREAD, 0, KEEP, KEEP, KEEP, KEEP, 8, 4}, 31, 1'b1);
+    line_slip_trial("31 lost, lanes 0 and 7", 8'h81, '{0, KEEP, KEEP, KEEP, KEEP, KEEP, KEEP, SPREAD}, 31, 1'b0);
+
+    // random slips on the steady lanes
+    for (int t = 1; t <= trials; t++) begin
+      logic [7:0] lanes;
+      int pick;
+      lanes = 8'(random_range(1, 15)) << 2;
+      pick = random_range(0, $size(SLIP_WORDS) - 1);
+      line_slip_trial($sformatf("random slip %0d", t), lanes, '{8{DRAW}}, SLIP_WORDS[pick], SLIP_GAINED[pick]);
+    end
+
+    // overflows around a release, over the four rx_clk phases of a lane
+    // at skew 0
+    for (int step = 0; step < 4; step++) begin
+      for (int offset = 0; offset < OVERFLOW_OFFSETS; offset += 4) begin
+        release_overflow_trial($sformatf("overflow, phase %0d, offset %0d", step, offset), 1, step, offset);
+      end
+    end
+
+    // RELEASE_DELAY written during a self-relink of lane 3, while it holds
+    // SYNC~ and after it deasserted it
+    delay_slip_lane = 3;
+    delay_slip_wait = 10;
+    trial("delay 80 while lane 3 relinks", DELAY, 0, '{8{KEEP}}, 1'b0, ALL_START, TX_LEAD, 80);
+    delay_slip_lane = 4;
+    delay_slip_wait = 100;
+    delay_slip_up = 1'b1;
+    trial("delay 64 after lane 4 relinked", DELAY, 0, '{8{KEEP}}, 1'b0, ALL_START, TX_LEAD, RESET_DELAY);
+    delay_slip_lane = -1;
+
+    foreach (slip_lines[i]) begin
+      $display("deskew: slip %0s", slip_lines[i]);
+    end
+    begin
+      string shown;
+      foreach (overflow_offsets[at]) begin
+        shown = {shown, $sformatf(" %0d", at)};
+      end
+      $display("deskew: overflows at cycles from a release:%0s; SYNC~ asserted %0d to %0d cycles after st_eb_error, held at least %0d",
+               shown, sync_delay_low, sync_delay_high, sync_held_low);
+      for (int at = -OVERFLOW_WINDOW; at <= OVERFLOW_WINDOW; at++) begin
+        if (!overflow_offsets.exists(at)) begin
+          fail($sformatf("no overflow came %0d cycles from a release", at));
+        end
+      end
+    end
+
     $display("deskew: %0d trials; started lanes at skew %0d to %0d and leads %0d to %0d, latency lead + delay + %0d to %0d (expected 2); beyond the range, up to %0d",
              passed + failed, skew_low, skew_high, lead_low, lead_high, excess_low, excess_high, beyond_high);
     foreach (misses[i]) begin
