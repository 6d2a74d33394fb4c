diff -ru a/tests/unit/link_tb.sv b/tests/unit/link_tb.sv
--- a/tests/unit/link_tb.sv
+++ b/tests/unit/link_tb.sv
@@ -339,6 +339,29 @@
     check(sample_errors == errors, {mode, ": other samples intact"});
   endtask
 
+  // A misplaced /A/ or /F/ in the data phase stops a running lane through
+  // the overflow path, and the lane relinks by itself.
+  task automatic relink_pulse(input string mode);
+    int code_before;
+    int eb_before;
+    int drops;
+    int falls;
+    bit seen;
+    code_before = code_errors;
+    eb_before = eb_errors;
+    drops = running_drops;
+    falls = sync_falls;
+    pulse_misplaced();
+    wait_for(SYNC_N, 1'b0, 4 * MULTIFRAME, seen);
+    core_cycles(16);
+    check(seen && sync_falls == falls + 1, {mode, ": SYNC~ asserted"});
+    check(code_errors == code_before + 1 && eb_errors == eb_before + 1 && running_drops == drops + 1,
+          $sformatf("%s: one code_error and one eb_error pulse, lane stopped (%0d, %0d)", mode,
+                    code_errors - code_before, eb_errors - eb_before));
+    wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
+    check(seen, {mode, ": lane relinks and starts"});
+  endtask
+
   bit          sweep_valid [2][1024];
   logic [8:0]  sweep_decoded [2][1024];
   logic        sweep_rd_after [2][1024];
@@ -399,6 +422,7 @@
     int code_before;
     int replaced_a;
     int replaced_f;
+    int link_mark;
 
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
@@ -434,12 +458,14 @@
     traffic("unscrambled", 40);
     check(u_tx.count_a > 0 && u_tx.count_f > 0, $sformatf("unscrambled: /A/ and /F/ replaced (%0d, %0d)", u_tx.count_a, u_tx.count_f));
     error_pulse("unscrambled bad character", 1'b0);
-    error_pulse("unscrambled misplaced /A/", 1'b1);
+    relink_pulse("unscrambled misplaced /A/");
+    core_cycles(8);
+    check(link_starts == 2, "unscrambled: relink starts at the first data frame");
     traffic("unscrambled after errors", 8);
 
     rx_reset("unscrambled");
     core_cycles(8);
-    check(link_starts == 2, "unscrambled: rejoin starts at the first data frame");
+    check(link_starts == 3, "unscrambled: rejoin starts at the first data frame");
     traffic("unscrambled after rejoin", 20);
 
     // underflow: rx_clk stops for one multiframe
@@ -448,19 +474,29 @@
     rx_pause = 32;
     core_cycles(2 * MULTIFRAME);
     check(eb_errors == eb_before + 1 && running_drops == drops + 1, "underflow gives one eb_error and stops the lane");
-    check(link_up === 1'b1, "underflow keeps the link");
-    wait_for(RUNNING, 1'b1, 2 * MULTIFRAME, seen);
+    check(rx_sync_n === 1'b0 || sync_falls > 0 && sync_fall_cycle > cycle - 2 * MULTIFRAME, "underflow relinks");
+    wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
     check(seen, "lane restarts after underflow");
+    core_cycles(8);
+    check(link_starts == 4, "underflow: restart at the first data frame");
     traffic("after underflow", 16);
 
-    // overflow: rx_clk runs a third faster and gains one multiframe
+    // overflow: rx_clk runs a third faster and gains one multiframe. The
+    // lane relinks while its clock still runs fast, so it can start early
+    // and miss its due release, and a link reset brings it back.
     eb_before = eb_errors;
     drops = running_drops;
     rx_fast = 128;
     core_cycles(4 * MULTIFRAME);
     check(eb_errors > eb_before && running_drops > drops, "overflow gives eb_error and stops the lane");
-    wait_for(RUNNING, 1'b1, 2 * MULTIFRAME, seen);
+    check(sync_fall_cycle > cycle - 4 * MULTIFRAME, "overflow relinks");
+    rx_rst_n = 1'b0;
+    #(10 * RX_PERIOD + 123);
+    rx_rst_n = 1'b1;
+    wait_for(RUNNING, 1'b1, 40 * MULTIFRAME, seen);
     check(seen, "lane restarts after overflow");
+    core_cycles(8);
+    link_mark = link_starts;
     traffic("after overflow", 16);
 
     // scrambled link, rejoined through bc_link as after a SYSREF move
@@ -478,7 +514,7 @@
     wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
     check(seen, "scrambled: lane starts");
     core_cycles(8);
-    check(link_starts == 3, "scrambled: first data sample from entry 0 at a release");
+    check(link_starts == link_mark + 1, "scrambled: first data sample from entry 0 at a release");
     replaced_a = u_tx.count_a;
     replaced_f = u_tx.count_f;
     traffic("scrambled", 60);
@@ -486,7 +522,7 @@
     error_pulse("scrambled bad character", 1'b0);
     rx_reset("scrambled");
     core_cycles(8);
-    check(link_starts == 4, "scrambled: rejoin starts at the first data frame");
+    check(link_starts == link_mark + 2, "scrambled: rejoin starts at the first data frame");
     traffic("scrambled after rejoin", 20);
 
     // core reset in traffic
@@ -502,10 +538,10 @@
     wait_for(RUNNING, 1'b1, 12 * MULTIFRAME, seen);
     check(seen, "lane rejoins after core reset");
     core_cycles(8);
-    check(link_starts == 5 && code_errors == code_before && eb_errors == eb_before, "core reset: rejoin from the first data frame, no error pulse");
+    check(link_starts == link_mark + 3 && code_errors == code_before && eb_errors == eb_before, "core reset: rejoin from the first data frame, no error pulse");
     traffic("after core reset", 10);
 
-    check(sync_falls >= 4 && sync_low_shortest >= 64, $sformatf("SYNC~ asserted for at least 64 cycles (%0d)", sync_low_shortest));
+    check(sync_falls >= 7 && sync_low_shortest >= 64, $sformatf("SYNC~ asserted for at least 64 cycles (%0d)", sync_low_shortest));
     $display("%0d samples, %0d starts, %0d code errors, %0d eb errors", samples, starts, code_errors, eb_errors);
     $display("%0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
