REVISION register (0x09): eight bits, each from its own pair of tie cells, read-only;
release 1.3 reads 0x0010.

diff -ruN a/rtl/rmsc_revision_bit.sv b/rtl/rmsc_revision_bit.sv
--- a/rtl/rmsc_revision_bit.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rmsc_revision_bit.sv	2026-12-20 22:09:25.552640833 +0000
@@ -0,0 +1,21 @@
+// One REVISION bit, with a tie-high and a tie-low cell side by side
+module rmsc_revision_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff -ruN a/rtl/rmsc_ring_node.sv b/rtl/rmsc_ring_node.sv
--- a/rtl/rmsc_ring_node.sv	2026-12-20 22:09:20.457550705 +0000
+++ b/rtl/rmsc_ring_node.sv	2026-12-20 22:09:28.109458219 +0000
@@ -49,9 +49,13 @@
   localparam logic [7:0] ADDRESS_BLEND = 8'h06;
   localparam logic [7:0] ADDRESS_FRAME = 8'h07;
   localparam logic [7:0] ADDRESS_CANCEL = 8'h08;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h09;
   localparam logic [3:0] ADDRESS_CURVE_PAGE = 4'h1;
 
   localparam logic [15:0] BLOCK_ID = 16'h524D;
+  localparam logic [3:0] REVISION_BASE = 4'h1;
+  localparam logic [3:0] REVISION_METAL = 4'h0;
+  localparam logic [7:0] REVISION_VALUE = {REVISION_BASE, REVISION_METAL};
 
   // Limits
   localparam logic [10:0] WIDTH_MIN = 11'd4;
@@ -176,7 +180,9 @@
                         || address == ADDRESS_WIDTH
                         || address == ADDRESS_HEIGHT
                         || address == ADDRESS_BLEND;
-  assign readable = address_curve || address <= ADDRESS_FRAME;
+  assign readable = address_curve
+                 || address <= ADDRESS_FRAME
+                 || address == ADDRESS_REVISION;
   assign writable = address_staging
                  || address == ADDRESS_NODE_STATUS
                  || address == ADDRESS_COMMIT
@@ -297,6 +303,19 @@
                       && final_result == RESULT_OK;
   assign cancel_accept = cancel_settling && final_result == RESULT_OK;
 
+  // Revision bits
+  // Each bit comes from its own pair of tie cells, so that a metal-only
+  // change can move it to the other cell of the pair.
+  logic [7:0] revision;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
+    rmsc_revision_bit #(
+      .VALUE (REVISION_VALUE[bit_index])
+    ) u_bit (
+      .value (revision[bit_index])
+    );
+  end
+
   // Read data
   logic        malformed;
   logic [15:0] read_data;
@@ -314,6 +333,7 @@
         ADDRESS_HEIGHT: read_data[10:0] = staging_height;
         ADDRESS_BLEND: read_data[6:0] = {staging_blend_shift, 3'b000, staging_blend_enable};
         ADDRESS_FRAME: read_data[7:0] = frame_number;
+        ADDRESS_REVISION: read_data[7:0] = revision;
         default: read_data = 16'h0000;
       endcase
     end
diff -ruN a/tb/models/TIEHIx1_ASAP7_75t_R.sv b/tb/models/TIEHIx1_ASAP7_75t_R.sv
--- a/tb/models/TIEHIx1_ASAP7_75t_R.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/TIEHIx1_ASAP7_75t_R.sv	2026-12-20 22:10:51.771152642 +0000
@@ -0,0 +1,8 @@
+// Behavioural stand-in for the kit's tie-high cell, for the project's own simulations
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/models/TIELOx1_ASAP7_75t_R.sv b/tb/models/TIELOx1_ASAP7_75t_R.sv
--- a/tb/models/TIELOx1_ASAP7_75t_R.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/TIELOx1_ASAP7_75t_R.sv	2026-12-20 22:10:51.775152642 +0000
@@ -0,0 +1,8 @@
+// Behavioural stand-in for the kit's tie-low cell, for the project's own simulations
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
