REVISION in the model and the ring run: reads 0x0010 (one constant, REVISION_VALUE),
a write is BAD_ACCESS, and the ring run reads ID and REVISION in every node state it
sets up, under a held pixel reset and at node addresses 0x0, 0xF and its own.

diff -ruN a/model/rmsc_model.sv b/model/rmsc_model.sv
--- a/model/rmsc_model.sv	2026-12-20 22:17:41.314563701 +0000
+++ b/model/rmsc_model.sv	2026-12-20 22:17:41.515684375 +0000
@@ -42,9 +42,13 @@
   localparam logic [7:0] ADDR_BLEND = 8'h06;
   localparam logic [7:0] ADDR_FRAME = 8'h07;
   localparam logic [7:0] ADDR_CANCEL = 8'h08;
+  localparam logic [7:0] ADDR_REVISION = 8'h09;
   localparam logic [7:0] ADDR_CURVE = 8'h10;
   localparam logic [15:0] ID_VALUE = 16'h524D;
 
+  // REVISION of this release, [7:4] BASE and [3:0] METAL
+  localparam logic [15:0] REVISION_VALUE = 16'h0010;
+
   // STATUS and NODE_STATUS bits
   localparam int FLAG_LAST = 0;
   localparam int FLAG_GAP = 1;
@@ -662,7 +666,7 @@
     endfunction
 
     static function bit is_mapped(logic [7:0] address);
-      return address <= ADDR_CANCEL || is_staging(address);
+      return address <= ADDR_CANCEL || address == ADDR_REVISION || is_staging(address);
     endfunction
 
     // Requests whose result waits for the pixel-reset flag
@@ -700,6 +704,7 @@
         ADDR_HEIGHT: return height;
         ADDR_BLEND: return blend;
         ADDR_FRAME: return 16'(frame_number);
+        ADDR_REVISION: return REVISION_VALUE;
         default: return curve[address - ADDR_CURVE];
       endcase
     endfunction
diff -ruN a/tb/rmsc_tb.sv b/tb/rmsc_tb.sv
--- a/tb/rmsc_tb.sv	2026-12-20 22:17:41.315388825 +0000
+++ b/tb/rmsc_tb.sv	2026-12-20 22:18:00.507263950 +0000
@@ -1116,6 +1116,26 @@
       fail($sformatf("FRAME read %0d, expected %0d", number, expected));
   endtask
 
+  // ID and REVISION, which no state of the node changes
+  task automatic expect_identity();
+    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_REVISION, REVISION_VALUE);
+  endtask
+
+  // Move the node to another address. The strap changes only while the ring
+  // reset is low, because the interface asks it to be stable otherwise.
+  task automatic restrap_node(logic [3:0] node);
+    ring_drain();
+    ring_queued_level = 0;
+    ring_idle(6);
+    ring_queued_level = 1;
+    ring_idle(4);
+    while (ring_queue.size() > 7)
+      @(negedge clk_ring);
+    ring_node_id = node;
+    ring_drain();
+  endtask
+
   // A request whose fourth byte goes in the edge before decode_edge. The
   // packet is queued just after the edge before its first byte.
   task automatic request_decoded_at(logic [1:0] command, logic [7:0] address, logic [15:0] value, longint decode_edge,
@@ -1596,11 +1616,14 @@
     logic [15:0] width_values[5] = '{16'd4, 16'd1024, 16'h02AA, 16'h0155, 16'd4};
     logic [15:0] height_values[5] = '{16'd2, 16'd1530, 16'h02AA, 16'h0155, 16'd2};
     logic [15:0] curve_values[5] = '{16'd16, 16'h000A, 16'h0005, 16'h000F, 16'd0};
+    logic [7:0] unreadable[8] = '{8'h08, 8'h0A, 8'h0F, 8'h20, 8'h29, 8'h80, 8'h89, 8'hFF};
+    logic [3:0] first_node = ring_node_id;
+    logic [3:0] other_nodes[2] = '{4'h0, 4'hF};
 
     ring_noise = 1;
 
     // Reset values
-    expect_register(ADDR_ID, ID_VALUE);
+    expect_identity();
     expect_register(ADDR_NODE_STATUS, 16'h0000);
     expect_register(ADDR_COMMIT, 16'h0000);
     expect_register(ADDR_STATUS, 16'h0000);
@@ -1616,6 +1639,7 @@
       if (4'(t) != ring_node_id) begin
         ring_packet(4'(t), 2'(t), 8'(t * 17), 16'(hash3(t, 1, 2)));
         ring_packet(4'(t), CMD_WRITE, ADDR_WIDTH, 16'd8);
+        ring_packet(4'(t), CMD_READ, ADDR_REVISION, 16'(hash3(t, 3, 4)));
       end
     ring_packet(ring_node_id, CMD_RESPONSE, ADDR_WIDTH, 16'h1234);
     ring_packet(ring_node_id, CMD_RESPONSE, ADDR_COMMIT, 16'h0001);
@@ -1667,18 +1691,22 @@
     write_register(ADDR_ID, 16'h0000, RESULT_BAD_ACCESS);
     write_register(ADDR_STATUS, 16'h001F, RESULT_BAD_ACCESS);
     write_register(ADDR_FRAME, 16'h0001, RESULT_BAD_ACCESS);
-    write_register(8'h09, 16'h0001, RESULT_BAD_ACCESS);
+    write_register(ADDR_REVISION, 16'h0000, RESULT_BAD_ACCESS);
+    write_register(ADDR_REVISION, 16'hFFFF, RESULT_BAD_ACCESS);
+    write_register(ADDR_REVISION, REVISION_VALUE ^ 16'h00FF, RESULT_BAD_ACCESS);
+    expect_identity();
+    write_register(8'h0A, 16'h0001, RESULT_BAD_ACCESS);
     write_register(8'h20, 16'h0001, RESULT_BAD_ACCESS);
 
     // CANCEL with no commit pending, whatever its data
     write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
     write_register(ADDR_CANCEL, 16'hFFFF, RESULT_REFUSED);
     expect_register(ADDR_NODE_STATUS, 16'h0000);
-    foreach (width_values[i]) begin
-      logic [7:0] address = (i == 0) ? 8'h08 : (i == 1) ? 8'h0F : (i == 2) ? 8'h20 : (i == 3) ? 8'h80 : 8'hFF;
+    foreach (unreadable[i]) begin
+      logic [7:0] address = unreadable[i];
       read_register(address, result, data);
       if (result !== RESULT_BAD_ACCESS)
-        fail($sformatf("read of unmapped address %h gave result %0d", address, result));
+        fail($sformatf("read of unreadable address %h gave result %0d", address, result));
     end
     ring_request(CMD_RESERVED, ADDR_WIDTH, 16'd8, result, data);
     if (result !== RESULT_BAD_COMMAND)
@@ -1711,6 +1739,8 @@
     write_register(ADDR_COMMIT, 16'h0001, RESULT_REFUSED);
     write_register(ADDR_NODE_STATUS, 16'h0007, RESULT_OK);
     expect_register(ADDR_NODE_STATUS, 16'h0001);
+    write_register(ADDR_REVISION, 16'h0000, RESULT_BAD_ACCESS);
+    expect_identity();
 
     // A commit with AT_FRAME low cannot be cancelled, and CANCEL reads as BAD_ACCESS
     write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
@@ -1760,6 +1790,7 @@
     ring_push(1, 0, {ring_node_id, 2'b00, CMD_READ});
     ring_drain();
     expect_register(ADDR_NODE_STATUS, 16'h0004);
+    expect_identity();
 
     // A fault in the cycle of the clear keeps MALFORMED set
     ring_packet(ring_node_id, CMD_WRITE, ADDR_NODE_STATUS, 16'h0004);
@@ -1780,6 +1811,34 @@
     expect_register(ADDR_NODE_STATUS, 16'h0004);
     write_register(ADDR_NODE_STATUS, 16'hFFFF, RESULT_OK);
     expect_register(ADDR_NODE_STATUS, 16'h0000);
+
+    // ID and REVISION are answered while the pixel domain is held in reset
+    pixel_wait_idle();
+    pixel_reset_level(0);
+    pixel_idle(40);
+    pixel_drain();
+    ring_cycles(6);
+    expect_register(ADDR_NODE_STATUS, 16'h0002);
+    expect_identity();
+    pixel_reset_level(1);
+    pixel_idle(PIXEL_FLAG_HOLD + 8);
+    pixel_drain();
+    ring_cycles(8);
+    expect_register(ADDR_NODE_STATUS, 16'h0000);
+
+    // The same at the lowest and highest node address, while the old address
+    // is passed on like any other node's
+    foreach (other_nodes[i]) begin
+      logic [3:0] previous = ring_node_id;
+      restrap_node(other_nodes[i]);
+      expect_identity();
+      expect_register(ADDR_NODE_STATUS, 16'h0000);
+      ring_packet(previous, CMD_READ, ADDR_REVISION, 16'h5AA5);
+      ring_packet(previous, CMD_READ, ADDR_ID, 16'hA55A);
+      ring_drain();
+    end
+    restrap_node(first_node);
+    expect_identity();
   endtask
 
   task automatic run_commit();
