Metal revision 1 of release 1.3 of both grades: REVISION reads 0x0011 (METAL 1),
in the RTL and in the model whose value the testbench expects.

diff -ruN a/model/rmsc_model.sv b/model/rmsc_model.sv
--- a/model/rmsc_model.sv	2026-12-22 00:38:11.449181231 +0000
+++ b/model/rmsc_model.sv	2026-12-22 00:38:11.461196114 +0000
@@ -47,7 +47,7 @@
   localparam logic [15:0] ID_VALUE = 16'h524D;
 
   // REVISION of this release, [7:4] BASE and [3:0] METAL
-  localparam logic [15:0] REVISION_VALUE = 16'h0010;
+  localparam logic [15:0] REVISION_VALUE = 16'h0011;
 
   // STATUS and NODE_STATUS bits
   localparam int FLAG_LAST = 0;
diff -ruN a/rtl/rmsc_ring_node.sv b/rtl/rmsc_ring_node.sv
--- a/rtl/rmsc_ring_node.sv	2026-12-22 00:38:11.446132653 +0000
+++ b/rtl/rmsc_ring_node.sv	2026-12-22 00:38:11.456682399 +0000
@@ -54,7 +54,7 @@
 
   localparam logic [15:0] BLOCK_ID = 16'h524D;
   localparam logic [3:0] REVISION_BASE = 4'h1;
-  localparam logic [3:0] REVISION_METAL = 4'h0;
+  localparam logic [3:0] REVISION_METAL = 4'h1;
   localparam logic [7:0] REVISION_VALUE = {REVISION_BASE, REVISION_METAL};
 
   // Limits
