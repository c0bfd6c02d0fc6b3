Tall-outline derivative in the model: REVISION reads 0x0110 (PART 1, BASE 1,
METAL 0), so the ring run's reads of register 09 expect PART in [11:8] too, and
the refused write of the value with its fields flipped flips PART's bits as well.

diff -ruN a/model/rmsc_model.sv b/model/rmsc_model.sv
--- a/model/rmsc_model.sv	2026-12-21 12:55:14.285907364 +0000
+++ b/model/rmsc_model.sv	2026-12-21 12:55:14.495167909 +0000
@@ -46,8 +46,8 @@
   localparam logic [7:0] ADDR_CURVE = 8'h10;
   localparam logic [15:0] ID_VALUE = 16'h524D;
 
-  // REVISION of this release, [7:4] BASE and [3:0] METAL
-  localparam logic [15:0] REVISION_VALUE = 16'h0010;
+  // REVISION of this release, [11:8] PART, [7:4] BASE and [3:0] METAL
+  localparam logic [15:0] REVISION_VALUE = 16'h0110;
 
   // STATUS and NODE_STATUS bits
   localparam int FLAG_LAST = 0;
diff -ruN a/tb/rmsc_tb.sv b/tb/rmsc_tb.sv
--- a/tb/rmsc_tb.sv	2026-12-21 12:55:14.286248068 +0000
+++ b/tb/rmsc_tb.sv	2026-12-21 12:55:14.495771092 +0000
@@ -1693,7 +1693,7 @@
     write_register(ADDR_FRAME, 16'h0001, RESULT_BAD_ACCESS);
     write_register(ADDR_REVISION, 16'h0000, RESULT_BAD_ACCESS);
     write_register(ADDR_REVISION, 16'hFFFF, RESULT_BAD_ACCESS);
-    write_register(ADDR_REVISION, REVISION_VALUE ^ 16'h00FF, RESULT_BAD_ACCESS);
+    write_register(ADDR_REVISION, REVISION_VALUE ^ 16'h0FFF, RESULT_BAD_ACCESS);
     expect_identity();
     write_register(8'h0A, 16'h0001, RESULT_BAD_ACCESS);
     write_register(8'h20, 16'h0001, RESULT_BAD_ACCESS);
