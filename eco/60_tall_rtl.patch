Tall-outline derivative: REVISION gains PART in [11:8], 1 for this outline, so
it reads 0x0110 (PART 1, BASE 1, METAL 0). PART is a plain constant in the read
multiplexer, not a set of tie pairs. The outline is drawn in every base layer,
so no metal-only change can turn a die into another part, while four more pairs
would add eight tie cells and read loads that no ECO could use. BASE and METAL
keep their eight tie pairs, which the layout stages and the pair check expect.
The wide-outline parts do not take this patch, so their PART reads 0.

diff -ruN a/rtl/rmsc_ring_node.sv b/rtl/rmsc_ring_node.sv
--- a/rtl/rmsc_ring_node.sv	2026-12-21 12:55:00.492489402 +0000
+++ b/rtl/rmsc_ring_node.sv	2026-12-21 12:55:00.668837210 +0000
@@ -53,6 +53,7 @@
   localparam logic [3:0] ADDRESS_CURVE_PAGE = 4'h1;
 
   localparam logic [15:0] BLOCK_ID = 16'h524D;
+  localparam logic [3:0] REVISION_PART = 4'h1;
   localparam logic [3:0] REVISION_BASE = 4'h1;
   localparam logic [3:0] REVISION_METAL = 4'h0;
   localparam logic [7:0] REVISION_VALUE = {REVISION_BASE, REVISION_METAL};
@@ -304,8 +305,10 @@
   assign cancel_accept = cancel_settling && final_result == RESULT_OK;
 
   // Revision bits
-  // Each bit comes from its own pair of tie cells, so that a metal-only
-  // change can move it to the other cell of the pair.
+  // Each BASE and METAL bit comes from its own pair of tie cells, so that a
+  // metal-only change can move it to the other cell of the pair. PART names
+  // the outline, which only new base layers can change, so it is a plain
+  // constant in the read multiplexer.
   logic [7:0] revision;
 
   for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
@@ -333,7 +336,7 @@
         ADDRESS_HEIGHT: read_data[10:0] = staging_height;
         ADDRESS_BLEND: read_data[6:0] = {staging_blend_shift, 3'b000, staging_blend_enable};
         ADDRESS_FRAME: read_data[7:0] = frame_number;
-        ADDRESS_REVISION: read_data[7:0] = revision;
+        ADDRESS_REVISION: read_data[11:0] = {REVISION_PART, revision};
         default: read_data = 16'h0000;
       endcase
     end
