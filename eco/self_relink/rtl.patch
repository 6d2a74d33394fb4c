diff -ru a/rtl/cts_elastic_buffer.sv b/rtl/cts_elastic_buffer.sv
--- a/rtl/cts_elastic_buffer.sv
+++ b/rtl/cts_elastic_buffer.sv
@@ -14,11 +14,13 @@
   input  logic       link_open,
   input  logic       release_due,
   input  logic       bc_release,
+  input  logic       align_error,
   output logic       sample_valid,
   output logic [7:0] sample_re,
   output logic [7:0] sample_im,
   output logic       running,
-  output logic       eb_error
+  output logic       eb_error,
+  output logic       missed
 );
 
   function automatic logic [5:0] to_gray(input logic [5:0] value);
@@ -51,7 +53,6 @@
   logic        start;
   logic        startable;
   logic        decided;
-  logic        missed;
   logic [1:0]  watch_count;
   logic        watch;
   logic        overflow;
@@ -95,9 +96,12 @@
 
   // An overflow is flagged when the buffer looks full at a write. The read
   // pointer seen here lags by up to three entries, so this errs early.
+  // A misplaced alignment character (align_error) means that the line
+  // slipped. It is passed to the read side as an overflow, so that a running
+  // lane stops with an error and relinks.
   assign read_seen = from_gray(read_sync);
   assign write_fill = write_pointer - read_seen;
-  assign overflow_rx = rx_rst_n && write_valid && !write_restart && watch_rx && write_fill >= 6'd32;
+  assign overflow_rx = rx_rst_n && write_valid && !write_restart && watch_rx && (write_fill >= 6'd32 || align_error);
 
   cts_pulse_sync u_overflow_sync (
     .src_clk  (rx_clk),
@@ -120,12 +124,13 @@
   // slots every fourth cycle from bc_release
   assign slot = bc_release || slot_count == 2'd0;
   assign empty = write_copy == read_pointer;
-  // The first start after a link-up is taken at the due release only, and
+  // A start is taken at the due release only, once after each link-up, and
   // needs entry 0 written and not yet overwritten. A lane that misses it
-  // stays stopped until SYNC~ is asserted again. Restarts after an underflow
-  // or overflow take any release.
+  // stays stopped until SYNC~ is asserted again. A lane that stops on an
+  // underflow or overflow relinks (cts_lane_link), so it never restarts
+  // before its next link-up.
   assign startable = link_up && written;
-  assign start = bc_release && startable && (decided ? !missed : release_due && !write_copy[5]);
+  assign start = bc_release && startable && !decided && release_due && !write_copy[5];
 
   // the wrap bit leaves 1 to 32 entries ahead of the reader
   assign start_pointer = {write_copy[5] ^ (write_copy[4:0] == 5'd0), 5'd1};
diff -ru a/rtl/cts_lane_link.sv b/rtl/cts_lane_link.sv
--- a/rtl/cts_lane_link.sv
+++ b/rtl/cts_lane_link.sv
@@ -50,6 +50,7 @@
   logic [7:0]      frame_re;
   logic [7:0]      frame_im;
   logic            error_event;
+  logic            align_error;
   logic            write_valid;
   logic [7:0]      write_re;
   logic [7:0]      write_im;
@@ -145,7 +146,8 @@
     .frame_valid    (frame_valid),
     .frame_re       (frame_re),
     .frame_im       (frame_im),
-    .error_event    (error_event)
+    .error_event    (error_event),
+    .align_error    (align_error)
   );
 
   cts_rx_descrambler u_descrambler (
@@ -216,8 +218,15 @@
   // SYNC~
   logic [5:0] sync_hold_count;
   logic       sync_allowed;
+  logic       eb_missed;
+  logic       relink;
 
-  assign sync_allowed = cfg_enable && bc_link && cgs_done;
+  // A running lane that underflows or overflows (a slip on its line, or a
+  // misplaced alignment character in the data phase) relinks by itself:
+  // SYNC~ is asserted as for a lost link. The error pulses of a lane that
+  // missed its start (eb_missed) do not relink it.
+  assign relink = eb_error && !eb_missed;
+  assign sync_allowed = cfg_enable && bc_link && cgs_done && !relink;
 
   // bc_link rises at one phase of the multiframe clock, after SYSREF and after
   // a relink alike. SYNC~ rises only at that phase, so that after a lone link
@@ -289,7 +298,10 @@
     end
   end
 
-  assign sync_release = sync_allowed && sync_phase && (!relink_wait || boundary_count == 3'(RELINK_BOUNDARIES - 1));
+  // After a relink SYNC~ stays asserted until the link has left the data
+  // phase, since an rx_clk that stopped with the slip leaves link_up and
+  // cgs_done as they were.
+  assign sync_release = sync_allowed && !link_up && sync_phase && (!relink_wait || boundary_count == 3'(RELINK_BOUNDARIES - 1));
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -332,11 +344,13 @@
     .link_open    (rx_sync_n),
     .release_due  (release_due),
     .bc_release   (bc_release),
+    .align_error  (align_error),
     .sample_valid (sample_valid),
     .sample_re    (sample_re),
     .sample_im    (sample_im),
     .running      (running),
-    .eb_error     (eb_error)
+    .eb_error     (eb_error),
+    .missed       (eb_missed)
   );
 
 endmodule
diff -ru a/rtl/cts_rx_framer.sv b/rtl/cts_rx_framer.sv
--- a/rtl/cts_rx_framer.sv
+++ b/rtl/cts_rx_framer.sv
@@ -14,7 +14,8 @@
   output logic            frame_valid,
   output logic [7:0]      frame_re,
   output logic [7:0]      frame_im,
-  output logic            error_event
+  output logic            error_event,
+  output logic            align_error
 );
 
   localparam logic [7:0] K28_0 = 8'h1C;
@@ -231,8 +232,10 @@
   assign replaced = last_is_k28_7 || last_is_k28_3;
   assign restored = (replaced && !scrambled) ? previous_last : fr_octet[1];
 
-  // alignment monitor
+  // alignment monitor. In the data phase a misplaced character means that
+  // the line slipped, which the elastic buffer turns into a relink.
   assign misplaced = (last_is_k28_3 && !frame_last) || (last_is_k28_7 && frame_last);
+  assign align_error = state == DATA && !resync && misplaced;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
