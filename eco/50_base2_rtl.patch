Second base layer of the 1.2 GHz grade: BASE revision 2, so REVISION reads
0x0020 in this grade.

--- a/rtl/rmsc_ring_node.sv	2026-12-21 05:50:47.618346805 +0000
+++ b/rtl/rmsc_ring_node.sv	2026-12-21 05:50:47.626406400 +0000
@@ -53,7 +53,7 @@
   localparam logic [3:0] ADDRESS_CURVE_PAGE = 4'h1;
 
   localparam logic [15:0] BLOCK_ID = 16'h524D;
-  localparam logic [3:0] REVISION_BASE = 4'h1;
+  localparam logic [3:0] REVISION_BASE = 4'h2;
   localparam logic [3:0] REVISION_METAL = 4'h0;
   localparam logic [7:0] REVISION_VALUE = {REVISION_BASE, REVISION_METAL};
 
