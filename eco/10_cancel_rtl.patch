--- a/rtl/rmsc_ring_node.sv	2026-12-20 12:41:16.563373905 +0000
+++ b/rtl/rmsc_ring_node.sv	2026-12-20 12:41:16.761059530 +0000
@@ -2,8 +2,8 @@
 // output register, so it leaves eight clk_ring cycles after it came in. We
 // check a request for this node when its header reaches stage 3, and staging
 // and NODE_STATUS writes take effect at that edge. Three edges later, as the
-// header moves to the output register, we settle the result, raise a commit,
-// sample read data and write the response into the passing slots.
+// header moves to the output register, we settle the result, raise or cancel
+// a commit, sample read data and write the response into the passing slots.
 module rmsc_ring_node (
   input  logic             clk,
   input  logic             reset_n,
@@ -48,6 +48,7 @@
   localparam logic [7:0] ADDRESS_HEIGHT = 8'h05;
   localparam logic [7:0] ADDRESS_BLEND = 8'h06;
   localparam logic [7:0] ADDRESS_FRAME = 8'h07;
+  localparam logic [7:0] ADDRESS_CANCEL = 8'h08;
   localparam logic [3:0] ADDRESS_CURVE_PAGE = 4'h1;
 
   localparam logic [15:0] BLOCK_ID = 16'h524D;
@@ -178,21 +179,38 @@
   assign readable = address_curve || address <= ADDRESS_FRAME;
   assign writable = address_staging
                  || address == ADDRESS_NODE_STATUS
-                 || address == ADDRESS_COMMIT;
+                 || address == ADDRESS_COMMIT
+                 || address == ADDRESS_CANCEL;
+
+  // Cancel margin
+  // A CANCEL may drop the request only while the target lies 2 to 128 frames
+  // ahead of the frame number seen here. Starts of frame that we have not
+  // seen yet then carry numbers the commit does not wait for. It is checked
+  // at decode and again as the CANCEL settles.
+  logic [7:0] target_lead;
+  logic       cancel_allowed;
+
+  assign target_lead = commit_target - frame_number;
+  assign cancel_allowed = commit_request
+                       && !acknowledge_sync
+                       && commit_at_frame
+                       && target_lead >= 8'd2
+                       && target_lead <= 8'd128;
 
   // State and value checks
-  // A COMMIT write and reads of STATUS and FRAME depend on the pixel domain,
-  // so the pixel-reset flag refuses them here and again as they settle.
+  // COMMIT and CANCEL writes and reads of STATUS and FRAME depend on the pixel
+  // domain, so the pixel-reset flag refuses them here and again as they settle.
   logic commit_pending;
   logic pixel_dependent;
   logic refused;
   logic out_of_range;
 
   assign commit_pending = commit_request || acknowledge_sync;
-  assign pixel_dependent = is_write ? address == ADDRESS_COMMIT
+  assign pixel_dependent = is_write ? address == ADDRESS_COMMIT || address == ADDRESS_CANCEL
                                     : address == ADDRESS_STATUS || address == ADDRESS_FRAME;
 
   assign refused = (is_write && (address_staging || address == ADDRESS_COMMIT) && commit_pending)
+                || (is_write && address == ADDRESS_CANCEL && !cancel_allowed)
                 || (pixel_dependent && pixel_reset_sync);
 
   always_comb begin
@@ -237,11 +255,12 @@
   logic       settle_pixel;
   logic       settle_here;
   logic       settle_refused;
+  logic       cancel_settling;
   logic [1:0] final_result;
 
   assign settle_here = reset_n && settle_stage[2];
   assign settle_refused = settle_pixel && pixel_reset_sync;
-  assign final_result = settle_refused ? RESULT_REFUSED : settle_result;
+  assign final_result = settle_refused || (cancel_settling && !cancel_allowed) ? RESULT_REFUSED : settle_result;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -266,14 +285,17 @@
   logic [7:0] settle_address;
   logic       read_accept;
   logic       commit_accept;
+  logic       cancel_accept;
 
   assign settle_command = byte_data[6][1:0];
   assign settle_address = byte_data[5];
+  assign cancel_settling = settle_here && settle_command == COMMAND_WRITE && settle_address == ADDRESS_CANCEL;
   assign read_accept = settle_here && settle_command == COMMAND_READ && final_result == RESULT_OK;
   assign commit_accept = settle_here
                       && settle_command == COMMAND_WRITE
                       && settle_address == ADDRESS_COMMIT
                       && final_result == RESULT_OK;
+  assign cancel_accept = cancel_settling && final_result == RESULT_OK;
 
   // Read data
   logic        malformed;
@@ -358,7 +380,7 @@
       commit_request <= 1'b0;
     end else if (commit_accept) begin
       commit_request <= 1'b1;
-    end else if (acknowledge_sync) begin
+    end else if (acknowledge_sync || cancel_accept) begin
       commit_request <= 1'b0;
     end
   end
