STATUS events of stage 0 reach the flags in the cycle in which they are decided,
so that a frame start clears an event of the cycle before it. FRAME_END keeps its
register.

diff -ruN a/rtl/rmsc_input.sv b/rtl/rmsc_input.sv
--- a/rtl/rmsc_input.sv	2026-12-22 00:36:12.738581934 +0000
+++ b/rtl/rmsc_input.sv	2026-12-22 00:36:13.016502331 +0000
@@ -218,14 +218,22 @@
   end
 
   // Status events, in the order LAST, GAP, DROP, SOF, FRAME_END
+  // The first four are decided in stage 0, in the cycle in which a frame start clears STATUS,
+  // so they leave unregistered and an event of the cycle before the start is cleared with
+  // it. FRAME_END is decoded one cycle ahead of the frame end, so its register lines it up
+  // with a start in the frame-end cycle.
+  logic frame_end_event;
+
   always_ff @(posedge clk) begin
-    status_events[0] <= reset_n & s0_valid & ((receiving & (s0_last != s0_is_last)) | ((frame_begin | row_begin) & s0_last));
-    status_events[1] <= reset_n & receiving & ~s0_valid;
-    status_events[2] <= reset_n & s0_valid & ~(frame_begin | row_begin | receiving);
-    status_events[3] <= reset_n & s0_valid & s0_user & (receiving | frame_abort);
-    status_events[4] <= reset_n & frame_end;
+    frame_end_event <= reset_n & frame_end;
   end
 
+  assign status_events[0] = s0_valid & ((receiving & (s0_last != s0_is_last)) | ((frame_begin | row_begin) & s0_last));
+  assign status_events[1] = receiving & ~s0_valid;
+  assign status_events[2] = s0_valid & ~(frame_begin | row_begin | receiving);
+  assign status_events[3] = s0_valid & s0_user & (receiving | frame_abort);
+  assign status_events[4] = frame_end_event;
+
   // Reset flag for the ring domain, straight from a register
   // The flag is held for 64 cycles after the synchronized reset releases, so
   // the ring domain sees it for at least three of its own cycles.
