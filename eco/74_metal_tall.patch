Metal revision 1 of the tall-outline derivative: REVISION reads 0x0111 (METAL 1),
in the RTL and in the model whose value the testbench expects.

diff -ruN a/model/rmsc_model.sv b/model/rmsc_model.sv
--- a/model/rmsc_model.sv	2026-12-22 00:38:11.505190734 +0000
+++ b/model/rmsc_model.sv	2026-12-22 00:38:11.513242364 +0000
@@ -47,7 +47,7 @@
   localparam logic [15:0] ID_VALUE = 16'h524D;
 
   // REVISION of this release, [11:8] PART, [7:4] BASE and [3:0] METAL
-  localparam logic [15:0] REVISION_VALUE = 16'h0110;
+  localparam logic [15:0] REVISION_VALUE = 16'h0111;
 
   // STATUS and NODE_STATUS bits
   localparam int FLAG_LAST = 0;
diff -ruN a/rtl/rmsc_ring_node.sv b/rtl/rmsc_ring_node.sv
--- a/rtl/rmsc_ring_node.sv	2026-12-22 00:38:11.503321428 +0000
+++ b/rtl/rmsc_ring_node.sv	2026-12-22 00:38:11.509410578 +0000
@@ -55,7 +55,7 @@
   localparam logic [15:0] BLOCK_ID = 16'h524D;
   localparam logic [3:0] REVISION_PART = 4'h1;
   localparam logic [3:0] REVISION_BASE = 4'h1;
-  localparam logic [3:0] REVISION_METAL = 4'h0;
+  localparam logic [3:0] REVISION_METAL = 4'h1;
   localparam logic [7:0] REVISION_VALUE = {REVISION_BASE, REVISION_METAL};
 
   // Limits
