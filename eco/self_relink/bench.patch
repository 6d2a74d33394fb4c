diff -ru a/tb/bissau_cts_tb.sv b/tb/bissau_cts_tb.sv
--- a/tb/bissau_cts_tb.sv
+++ b/tb/bissau_cts_tb.sv
@@ -2003,10 +2003,11 @@
   endtask
 
   // steps at which each lane first shows an elastic buffer error
-  task automatic step_until_error(real direction, output int first_error [8]);
+  task automatic step_until_error(real direction, output int first_error [8], output logic [7:0] coded);
     logic [7:0] pending;
     logic [31:0] value;
     pending = 8'hFF;
+    coded = 8'h00;
     for (int n = 0; n < 8; n++) begin
       first_error[n] = -1;
     end
@@ -2017,10 +2018,11 @@
       for (int n = 0; n < 8; n++) begin
         if (pending[n] && value[n]) begin
           first_error[n] = step;
+          coded[n] = value[8 + n];
           pending[n] = 1'b0;
         end
       end
-      write_register(REG_ERROR, value & 32'hFF);
+      write_register(REG_ERROR, value & 32'hFFFF);
     end
     if (pending != 0) begin
       fail($sformatf("lanes %02h show no elastic buffer error after 40 samples", pending));
@@ -2092,11 +2094,16 @@
   // lane overflows at the 29th sample it gains. After a relink to the same
   // fill it loses one sample at a time until it underflows. The first
   // overwrite of an unread entry comes 32 samples above the underflow, and
-  // the overflow must be flagged at most three samples before it.
-  task automatic run_buffer();
+  // the overflow must be flagged at most three samples before it. A lane
+  // whose alignment monitor sees a misplaced /A/ or /F/ first stops on it
+  // with a code error as well, earlier, and its overflow is not judged.
+  task automatic run_buffer(bit scrambled = 1'b0);
     logic [4:0] latest [8];
+    int judged;
     int overflow_step [8];
     int underflow_step [8];
+    logic [7:0] overflow_coded;
+    logic [7:0] underflow_coded;
     int overwrite_step;
 
     // rx_clk phases a core cycle apart, so that the lanes take the read
@@ -2105,18 +2112,19 @@
       rx_phase_ns[n] = period_ns * (real'(n % 4) + 0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0);
     end
     power_on();
-    link_up(1'b0, 8'hFF, 1, 0, 1'b0);
+    link_up(scrambled, 8'hFF, 1, 0, 1'b0);
     latest_starts(latest);
     relink_at(latest);
     wait_register(REG_LINK_STATUS, 32'hFFFF, 32'hFFFF, 4000, "every lane at its latest skew");
     write_register(REG_ERROR, 32'hFFFF_FFFF);
     ticks(2 * BLOCK);
     expect_register(REG_ERROR, 32'h0);
-    step_until_error(1.0, overflow_step);
+    step_until_error(1.0, overflow_step, overflow_coded);
     relink_all();
     ticks(2 * BLOCK);
     expect_register(REG_ERROR, 32'h0);
-    step_until_error(-1.0, underflow_step);
+    step_until_error(-1.0, underflow_step, underflow_coded);
+    judged = 0;
     for (int n = 0; n < 8; n++) begin
       overwrite_step = 32 - underflow_step[n];
       note($sformatf("lane %0d at skew %0d: overflow after %0d samples gained, underflow after %0d lost",
@@ -2124,6 +2132,11 @@
       if (overflow_step[n] < 0 || underflow_step[n] < 0) begin
         continue;
       end
+      if (overflow_coded[n] && overflow_step[n] <= OVERFLOW_GAIN) begin
+        note($sformatf("lane %0d: the alignment monitor stopped it after %0d samples gained", n, overflow_step[n]));
+        continue;
+      end
+      judged++;
       if (overflow_step[n] != OVERFLOW_GAIN) begin
         fail($sformatf("lane %0d: overflow flagged after %0d samples gained from one entry unread, not %0d",
                        n, overflow_step[n], OVERFLOW_GAIN));
@@ -2133,9 +2146,94 @@
                        n, overwrite_step - overflow_step[n]));
       end
     end
+    note($sformatf("%0s: the overflow entry judged on %0d lanes", scrambled ? "scrambled" : "plain", judged));
+    // scrambled data rarely give a misplaced character, so the buffer itself
+    // must stop at least half the lanes there
+    if (scrambled && judged < 4) begin
+      fail($sformatf("scrambled: the overflow entry judged on %0d lanes, not at least 4", judged));
+    end
     relink_all();
   endtask
 
+  // A running lane that slips flags it in ERROR, asserts SYNC~ alone, holds
+  // it for at least 64 cycles, deasserts it at the phase of the first
+  // link-up and starts at the due release, while the others run on.
+  task automatic self_relink(int lane, bit gain, string what);
+    logic [31:0] value;
+    longint fall;
+    longint rise;
+    longint deadline;
+    logic [7:0] others;
+    others = 8'hFF & ~(8'h01 << lane);
+    write_register(REG_ERROR, 32'hFFFF_FFFF);
+    if (gain) begin
+      shift_lanes(8'h01 << lane, 1.0);
+    end else begin
+      rx_shift_ns[lane] += 28.0 * frame_ns;
+    end
+    fall = -1;
+    rise = -1;
+    deadline = cycle + 2 * BLOCK;
+    while (rise < 0 && cycle < deadline) begin
+      @(posedge tick);
+      if (fall < 0 && rx_sync_n[lane] === 1'b0) begin
+        fall = cycle;
+      end else if (fall >= 0 && rx_sync_n[lane] === 1'b1) begin
+        rise = cycle;
+      end
+      if (rx_sync_n[lane] === 1'b0 && fall >= 0 && rise >= 0) begin
+        break;
+      end
+      if ((rx_sync_n & others) !== others) begin
+        fail($sformatf("%s: SYNC~ of other lanes asserted (%02h)", what, rx_sync_n));
+        break;
+      end
+    end
+    if (fall < 0 || rise < 0) begin
+      fail($sformatf("%s: lane %0d did not relink by itself", what, lane));
+      return;
+    end
+    note($sformatf("%s: lane %0d held SYNC~ from cycle %0d for %0d cycles", what, lane, fall, rise - fall));
+    if (rise - fall < 64 || (rise - sysref_cycle - SYNC_AFTER_SYSREF) % MULTIFRAME != 0) begin
+      fail($sformatf("%s: SYNC~ held %0d cycles, deasserted %0d cycles off the link-up phase", what, rise - fall,
+                     (rise - sysref_cycle - SYNC_AFTER_SYSREF) % MULTIFRAME));
+    end
+    read_register(REG_ERROR, value);
+    if (value[lane] !== 1'b1 || (value[7:0] & others) != 0 || (gain && value[8 + lane] !== 1'b1)) begin
+      fail($sformatf("%s: ERROR reads 0x%08h", what, value));
+    end
+
+    // not running before the due release, running after it
+    until_cycle(rise + DUE_AFTER_SYNC - 48);
+    read_register(REG_LINK_STATUS, value);
+    if (value[8 + lane] !== 1'b0) begin
+      fail($sformatf("%s: lane %0d running before its due release", what, lane));
+    end
+    until_cycle(rise + DUE_AFTER_SYNC + 8);
+    read_register(REG_LINK_STATUS, value);
+    if (value[15:0] !== 16'hFFFF) begin
+      fail($sformatf("%s: LINK_STATUS reads 0x%04h after the due release", what, value[15:0]));
+    end
+    write_register(REG_ERROR, 32'hFFFF_FFFF);
+  endtask
+
+  // an underflow on lane 2, and a gained sample on lane 4, whose pattern
+  // sends /F/ at frame 30 of every other multiframe
+  task automatic run_self_relink();
+    power_on();
+    link_up(1'b0, 8'hFF, 1, 0, 1'b1);
+    start_run();
+    check_periods(1);
+    self_relink(2, 1'b0, "underflow");
+    check_periods(2, 8'h04);
+    check_periods(1);
+    self_relink(4, 1'b1, "gained sample");
+    check_periods(2, 8'h10);
+    check_periods(1);
+    expect_register(REG_ERROR, 32'h0);
+    stop_run();
+  endtask
+
   // link resets on every lane, until all run again with no error left
   task automatic relink_all();
     bit seen_low;
@@ -2277,10 +2375,19 @@
       "axi": run_axi();
       "sequencer": run_sequencer();
       "sysref": run_sysref();
-      "rejoin": run_rejoin();
+      // the sign-off bench takes twelve runs at most, so the self-relink
+      // run follows the rejoin run in the same simulation
+      "rejoin": begin
+        run_rejoin();
+        run_self_relink();
+      end
       "random_start": run_random_start();
       "links": run_links();
-      "buffer": run_buffer();
+      "buffer": begin
+        run_buffer();
+        run_buffer(1'b1);
+      end
+      "self_relink": run_self_relink();
       default: fail($sformatf("no run named '%s'", test_name));
     endcase
     finish_bench();
diff -ru a/tb/cts_lane_tb.sv b/tb/cts_lane_tb.sv
--- a/tb/cts_lane_tb.sv
+++ b/tb/cts_lane_tb.sv
@@ -405,6 +405,7 @@
     LINK_UP,
     RUNNING,
     STOPPED,
+    SYNC_LOW,
     SYNC_HIGH
   } condition_t;
 
@@ -413,6 +414,7 @@
       LINK_UP: return st_link_up === 1'b1;
       RUNNING: return st_running === 1'b1;
       STOPPED: return st_running === 1'b0;
+      SYNC_LOW: return rx_sync_n === 1'b0;
       default: return rx_sync_n === 1'b1;
     endcase
   endfunction
@@ -465,13 +467,25 @@
   // holds the link's first sample, which the transmitter began TX_LEAD +
   // release_delay cycles earlier, and the window parity is that multiframe's.
   longint sync_rise_cycle = -1;
+  longint sync_fall_cycle = -1;
+  int sync_rises = 0;
+  int sync_falls = 0;
+  int running_rises = 0;
   bit sync_last = 1'b0;
+  bit running_last = 1'b0;
 
   always @(posedge tick) begin
     if (rx_sync_n === 1'b1 && !sync_last) begin
       sync_rise_cycle = cycle;
+      sync_rises++;
+    end
+    if (rx_sync_n !== 1'b1 && sync_last) begin
+      sync_fall_cycle = cycle;
+      sync_falls++;
     end
     sync_last = rx_sync_n === 1'b1;
+    running_rises += int'(st_running === 1'b1 && !running_last);
+    running_last = st_running === 1'b1;
   end
 
   function automatic longint release_after(longint after);
@@ -833,10 +847,10 @@
   // transmitter sees SYNC~ a multiframe late and once from line skew, or
   // the buffer already holds 32 entries there because the converters lead
   // by too much. Each misses, and a relink on time then starts. A later
-  // underflow is an ordinary error, after which the lane starts again at a
-  // release without a relink.
+  // underflow stops the lane, which relinks by itself.
   task automatic test_late_start();
     longint pulses;
+    longint due;
     power_on(1'b0);
     sync_delay = 128;
     raise_link();
@@ -860,19 +874,111 @@
       fail($sformatf("%0d powers checked, expected 256", powers_checked));
     end
 
-    // lane 0's clock stops for 40 frames, so the buffer runs dry
+    // lane 0's clock stops for 40 frames, so the buffer runs dry, and the
+    // lane relinks by itself and starts at the due release of the relink
     stop_blocks();
     pulses = eb_error_cycles.size();
     rx_shift_ns[0] += 40.0 * frame_ns;
     wait_for(STOPPED, 400, "stop on underflow");
     eb_errors_expected++;
-    wait_for(RUNNING, 400, "start after an underflow");
+    wait_for(SYNC_LOW, SYNC_DROP_DELAY, "SYNC~ asserted on the underflow");
+    due_release(due);
+    until_cycle(due + RUNNING_DELAY - 1);
+    if (st_running !== 1'b0) begin
+      fail($sformatf("st_running %b before the due release after an underflow", st_running));
+    end
+    @(posedge tick);
+    if (st_running !== 1'b1) begin
+      fail("no start at the due release after an underflow");
+    end
     ticks(4 * 128);
     if (eb_error_cycles.size() - pulses != 1 || st_running !== 1'b1) begin
       fail($sformatf("%0d st_eb_error pulses after an underflow, expected 1", eb_error_cycles.size() - pulses));
     end
   endtask
 
+  // A running lane stops with one st_eb_error pulse, asserts SYNC~ at once,
+  // holds it for at least 64 cycles, deasserts it at the phase of its first
+  // link-up and starts at the due release of the relink, once.
+  task automatic expect_self_relink(string what, int pulses, int rises, longint phase_ref);
+    longint error_at;
+    wait_for(STOPPED, 400, {what, ": stop"});
+    wait_for(SYNC_LOW, SYNC_DROP_DELAY, {what, ": SYNC~ asserted"});
+    @(posedge tick);
+    eb_errors_expected++;
+    if (eb_error_cycles.size() != pulses + 1) begin
+      fail($sformatf("%s: %0d st_eb_error pulses, expected 1", what, eb_error_cycles.size() - pulses));
+      return;
+    end
+    error_at = eb_error_cycles[pulses];
+    note($sformatf("%s: st_eb_error at cycle %0d, SYNC~ asserted %0d cycles later", what, error_at,
+                   sync_fall_cycle - error_at));
+    if (sync_fall_cycle < error_at || sync_fall_cycle > error_at + 2) begin
+      fail($sformatf("%s: SYNC~ asserted %0d cycles after st_eb_error", what, sync_fall_cycle - error_at));
+    end
+    start_blocks();
+    @(posedge tick);
+    if (sync_rise_cycle - sync_fall_cycle < 64 || sync_falls != 1 + rises || sync_rises != 1 + rises) begin
+      fail($sformatf("%s: SYNC~ held %0d cycles, %0d assertions and %0d deassertions since the link-up", what,
+                     sync_rise_cycle - sync_fall_cycle, sync_falls - rises, sync_rises - rises));
+    end
+    if ((sync_rise_cycle - phase_ref) % 128 != 0) begin
+      fail($sformatf("%s: SYNC~ deasserted %0d cycles off the link-up phase", what, (sync_rise_cycle - phase_ref) % 128));
+    end
+    if (running_rises != rises + 1) begin
+      fail($sformatf("%s: %0d starts after the stop, expected 1", what, running_rises - rises));
+    end
+  endtask
+
+  // an underflow, then a gained sample that the transmitter sends as /F/
+  // at the end of a multiframe
+  task automatic test_self_relink();
+    longint phase_ref;
+    longint frame;
+    int pulses;
+    int codes;
+    power_on(1'b0);
+    raise_link();
+    start_blocks();
+    phase_ref = sync_rise_cycle;
+    check_running(1);
+
+    // lane 0's clock stops for 28 frames, more than the buffer holds
+    stop_blocks();
+    pulses = eb_error_cycles.size();
+    sync_falls = 0;
+    sync_rises = 0;
+    running_rises = 0;
+    rx_shift_ns[0] += 28.0 * frame_ns;
+    expect_self_relink("underflow", pulses, 0, phase_ref);
+    check_running(1);
+
+    // The transmitter's multiframe clock moves a frame later just after
+    // it sent frame 30, so that it sends that frame again. The repeat
+    // equals the frame before it and goes out as /F/, which the lane sees
+    // at the end of its multiframe.
+    stop_blocks();
+    pulses = eb_error_cycles.size();
+    codes = code_errors;
+    sync_falls = 0;
+    sync_rises = 0;
+    running_rises = 0;
+    do begin
+      @(negedge rx_clk[0]);
+      frame = longint'($floor(($realtime - tx_epoch_ns) / frame_ns));
+    end while (frame % 32 != 30);
+    #(period_ns / 4.0);
+    tx_epoch_ns += frame_ns;
+    expect_self_relink("/F/ at a multiframe end", pulses, 0, phase_ref);
+    if (code_errors == codes) begin
+      fail("/F/ at a multiframe end: no st_code_error pulse");
+    end
+    check_running(5);
+    if (powers_checked != 256) begin
+      fail($sformatf("%0d powers checked, expected 256", powers_checked));
+    end
+  endtask
+
   task automatic finish_bench();
     if (eb_errors != eb_errors_expected) begin
       fail($sformatf("%0d st_eb_error pulses, expected %0d", eb_errors, eb_errors_expected));
@@ -911,6 +1017,7 @@
       "alignment": test_alignment();
       "early_release": test_early_release();
       "late_start": test_late_start();
+      "self_relink": test_self_relink();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
