diff -ru a/rtl/cts_elastic_buffer.sv b/rtl/cts_elastic_buffer.sv
--- a/rtl/cts_elastic_buffer.sv	2026-12-25 23:57:11.000000000 +0000
+++ b/rtl/cts_elastic_buffer.sv	2026-12-26 02:02:44.618021125 +0000
@@ -11,6 +11,8 @@
   input  logic       core_clk,
   input  logic       core_rst_n,
   input  logic       link_up,
+  input  logic       link_open,
+  input  logic       release_due,
   input  logic       bc_release,
   output logic       sample_valid,
   output logic [7:0] sample_re,
@@ -47,6 +49,9 @@
   logic        slot;
   logic        empty;
   logic        start;
+  logic        startable;
+  logic        decided;
+  logic        missed;
   logic [1:0]  watch_count;
   logic        watch;
   logic        overflow;
@@ -115,7 +120,12 @@
   // slots every fourth cycle from bc_release
   assign slot = bc_release || slot_count == 2'd0;
   assign empty = write_copy == read_pointer;
-  assign start = bc_release && link_up && written;
+  // The first start after a link-up is taken at the due release only, and
+  // needs entry 0 written and not yet overwritten. A lane that misses it
+  // stays stopped until SYNC~ is asserted again. Restarts after an underflow
+  // or overflow take any release.
+  assign startable = link_up && written;
+  assign start = bc_release && startable && (decided ? !missed : release_due && !write_copy[5]);
 
   // the wrap bit leaves 1 to 32 entries ahead of the reader
   assign start_pointer = {write_copy[5] ^ (write_copy[4:0] == 5'd0), 5'd1};
@@ -138,6 +148,16 @@
   // watched. A pulse from an rx reset is then masked by the link going down,
   // and one from the pointer jump at a start by the watch delay.
   always_ff @(posedge core_clk) begin
+    if (!core_rst_n || !link_open) begin
+      decided <= 1'b0;
+      missed <= 1'b0;
+    end else if (bc_release && release_due && !decided) begin
+      decided <= 1'b1;
+      missed <= !(startable && !write_copy[5]);
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       running <= 1'b0;
       eb_error <= 1'b0;
@@ -169,6 +189,8 @@
             watch_count <= watch_count + 2'd1;
           end
         end
+      end else if (bc_release && (missed || (release_due && !decided && !start))) begin
+        eb_error <= 1'b1;
       end else if (start) begin
         running <= 1'b1;
         read_pending <= 1'b1;
diff -ru a/rtl/cts_lane_link.sv b/rtl/cts_lane_link.sv
--- a/rtl/cts_lane_link.sv	2026-12-25 23:57:11.000000000 +0000
+++ b/rtl/cts_lane_link.sv	2026-12-26 02:12:07.140973534 +0000
@@ -243,6 +243,54 @@
 
   assign sync_phase = (bc_link && !link_previous) || (multiframe_phase == 7'd0);
 
+  // A release at another phase of the multiframe clock means that
+  // RELEASE_DELAY was written. Every lane sees it in the same cycle, asserts
+  // SYNC~ and holds it to the third multiframe boundary after the move, by
+  // which time every link is back in code group synchronization, so that all
+  // lanes relink together at the new delay.
+  localparam int RELINK_BOUNDARIES = 3;
+
+  logic [6:0] release_phase;
+  logic       release_seen;
+  logic       release_moved;
+  logic       relink_wait;
+  logic       sync_release;
+
+  // The first start after SYNC~ deasserts is due at the first release after
+  // the fifth multiframe boundary, whatever the lane's fill.
+  localparam int START_BOUNDARIES = 5;
+
+  logic [2:0] boundary_count;
+  logic       release_due;
+
+  assign release_moved = bc_release && release_seen && multiframe_phase != release_phase;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n || !bc_link) begin
+      release_seen <= 1'b0;
+    end else if (bc_release) begin
+      release_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (bc_release) begin
+      release_phase <= multiframe_phase;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      relink_wait <= 1'b0;
+    end else if (release_moved) begin
+      relink_wait <= 1'b1;
+    end else if (sync_phase && boundary_count == 3'(RELINK_BOUNDARIES - 1)) begin
+      relink_wait <= 1'b0;
+    end
+  end
+
+  assign sync_release = sync_allowed && sync_phase && (!relink_wait || boundary_count == 3'(RELINK_BOUNDARIES - 1));
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       rx_sync_n <= 1'b0;
@@ -250,15 +298,26 @@
     end else if (!rx_sync_n) begin
       if (sync_hold_count != 6'(SYNC_HOLD - 1)) begin
         sync_hold_count <= sync_hold_count + 6'd1;
-      end else if (sync_allowed && sync_phase) begin
+      end else if (sync_release) begin
         rx_sync_n <= 1'b1;
       end
-    end else if (!sync_allowed) begin
+    end else if (!sync_allowed || release_moved) begin
       rx_sync_n <= 1'b0;
       sync_hold_count <= 6'd0;
     end
   end
 
+  // boundaries since SYNC~ deasserted, or since the release moved
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n || release_moved || (!rx_sync_n && (!relink_wait || sync_release))) begin
+      boundary_count <= 3'd0;
+    end else if (sync_phase && boundary_count != 3'(START_BOUNDARIES)) begin
+      boundary_count <= boundary_count + 3'd1;
+    end
+  end
+
+  assign release_due = boundary_count == 3'(START_BOUNDARIES);
+
   // elastic buffer
   cts_elastic_buffer u_elastic_buffer (
     .rx_clk       (rx_clk),
@@ -270,6 +329,8 @@
     .core_clk     (core_clk),
     .core_rst_n   (core_rst_n),
     .link_up      (link_up),
+    .link_open    (rx_sync_n),
+    .release_due  (release_due),
     .bc_release   (bc_release),
     .sample_valid (sample_valid),
     .sample_re    (sample_re),
diff -ru a/rtl/cts_rx_descrambler.sv b/rtl/cts_rx_descrambler.sv
--- a/rtl/cts_rx_descrambler.sv	2026-12-25 23:57:11.000000000 +0000
+++ b/rtl/cts_rx_descrambler.sv	2026-12-26 02:03:26.476758631 +0000
@@ -11,9 +11,11 @@
 );
 
   // 1 + x^14 + x^15 over the line order: bit 7 of the real octet first,
-  // bit 0 of the imaginary octet last. The history is cleared outside the
-  // data phase, so the first frame is right when the transmitter starts
-  // its scrambler from zero as well.
+  // bit 0 of the imaginary octet last. Outside the data phase the history
+  // holds the scrambler's initial state of JESD204B, newest bit in bit 0,
+  // so the first frame of the data phase is descrambled right.
+  localparam logic [14:0] INITIAL_STATE = 15'h7F80;
+
   logic [14:0] history;
   logic [30:0] stream;
   logic [15:0] plain;
@@ -28,7 +30,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n || !in_valid) begin
-      history <= 15'd0;
+      history <= INITIAL_STATE;
     end else begin
       history <= stream[14:0];
     end
