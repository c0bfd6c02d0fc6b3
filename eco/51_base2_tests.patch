Base 2 of the 1.2 GHz grade in the model: REVISION reads 0x0020 (BASE 2, METAL 0),
so the ring run's checks of register 09 expect the new value in all 16 bits.

diff -ruN a/model/rmsc_model.sv b/model/rmsc_model.sv
--- a/model/rmsc_model.sv	2026-12-21 05:52:56.418860273 +0000
+++ b/model/rmsc_model.sv	2026-12-21 05:52:56.425745671 +0000
@@ -47,7 +47,7 @@
   localparam logic [15:0] ID_VALUE = 16'h524D;
 
   // REVISION of this release, [7:4] BASE and [3:0] METAL
-  localparam logic [15:0] REVISION_VALUE = 16'h0010;
+  localparam logic [15:0] REVISION_VALUE = 16'h0020;
 
   // STATUS and NODE_STATUS bits
   localparam int FLAG_LAST = 0;
