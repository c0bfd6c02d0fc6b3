--- a/model/rmsc_model.sv
+++ b/model/rmsc_model.sv
@@ -41,6 +41,7 @@
   localparam logic [7:0] ADDR_HEIGHT = 8'h05;
   localparam logic [7:0] ADDR_BLEND = 8'h06;
   localparam logic [7:0] ADDR_FRAME = 8'h07;
+  localparam logic [7:0] ADDR_CANCEL = 8'h08;
   localparam logic [7:0] ADDR_CURVE = 8'h10;
   localparam logic [15:0] ID_VALUE = 16'h524D;
 
@@ -64,6 +65,15 @@
   // COMMIT write data
   localparam int COMMIT_AT_FRAME = 8;
 
+  // A CANCEL needs its commit's target this many frames ahead of FRAME
+  localparam int CANCEL_AHEAD_MIN = 2;
+  localparam int CANCEL_AHEAD_MAX = 128;
+
+  function automatic bit cancel_in_margin(int target, int frame_number);
+    int ahead = (target - frame_number) & (FRAME_NUMBERS - 1);
+    return ahead >= CANCEL_AHEAD_MIN && ahead <= CANCEL_AHEAD_MAX;
+  endfunction
+
   // Whether a commit may be applied at the start of frame that carries this number
   function automatic bit commit_due(int number, bit at_frame, int target);
     return !at_frame || ((number - target) & (FRAME_NUMBERS - 1)) < FRAME_NUMBERS / 2;
@@ -652,17 +662,21 @@
     endfunction
 
     static function bit is_mapped(logic [7:0] address);
-      return address <= ADDR_FRAME || is_staging(address);
+      return address <= ADDR_CANCEL || is_staging(address);
     endfunction
 
     // Requests whose result waits for the pixel-reset flag
     static function bit needs_pixel(logic [1:0] command, logic [7:0] address);
-      return (command == CMD_WRITE && address == ADDR_COMMIT) ||
+      return (command == CMD_WRITE && (address == ADDR_COMMIT || address == ADDR_CANCEL)) ||
              (command == CMD_READ && (address == ADDR_STATUS || address == ADDR_FRAME));
     endfunction
 
     static function bit is_writable(logic [7:0] address);
-      return address == ADDR_NODE_STATUS || address == ADDR_COMMIT || is_staging(address);
+      return address == ADDR_NODE_STATUS || address == ADDR_COMMIT || address == ADDR_CANCEL || is_staging(address);
+    endfunction
+
+    static function bit is_readable(logic [7:0] address);
+      return is_mapped(address) && address != ADDR_CANCEL;
     endfunction
 
     static function bit in_range(logic [7:0] address, logic [15:0] value);
@@ -692,19 +706,24 @@
 
     // Checks in the order command, address and direction, state, value. The
     // flag argument tells whether the pixel-reset flag was seen while the
-    // result settled.
+    // result settled. A CANCEL also needs cancel_allowed, which says that its
+    // commit met the cancel rule at the decoding and the settling edge.
     function logic [1:0] result(logic [1:0] command, logic [7:0] address, logic [15:0] value,
-                                bit pending, bit flag_seen);
+                                bit pending, bit flag_seen, bit cancel_allowed = 0);
       if (command == CMD_RESERVED)
         return RESULT_BAD_COMMAND;
       if (!is_mapped(address))
         return RESULT_BAD_ACCESS;
       if (command == CMD_WRITE && !is_writable(address))
         return RESULT_BAD_ACCESS;
+      if (command == CMD_READ && !is_readable(address))
+        return RESULT_BAD_ACCESS;
       if (command == CMD_WRITE && is_staging(address) && pending)
         return RESULT_REFUSED;
       if (command == CMD_WRITE && address == ADDR_COMMIT && pending)
         return RESULT_REFUSED;
+      if (command == CMD_WRITE && address == ADDR_CANCEL && !cancel_allowed)
+        return RESULT_REFUSED;
       if (needs_pixel(command, address) && flag_seen)
         return RESULT_REFUSED;
       if (command == CMD_WRITE && !in_range(address, value))
--- a/tb/rmsc_tb.sv
+++ b/tb/rmsc_tb.sv
@@ -233,6 +233,11 @@
   bit pixel_checking = 0;
   longint pixel_edge = 0;
 
+  // Frame numbers as the pixel domain takes them, for what the ring node reads
+  realtime frame_change_time[$];
+  int frame_change_number[$];
+  int frame_recorded = 0;
+
   // Measured figures
   longint seen_previous_valid = 0;
   longint seen_row_start = -1;
@@ -334,6 +339,7 @@
   int commits_applied = 0;
   int applied_frame = -1;
   bit applied_late = 0;
+  int cancels_carried_out = 0;
 
   function automatic realtime commit_settle();
     return 10 * RING_PERIOD + 10 * pix_period;
@@ -362,6 +368,69 @@
     return 0;
   endfunction
 
+  // Whether the node sees a raised request that is not yet acknowledged: 1 or
+  // 0 where certain, 2 while the acknowledge may be crossing. A ring edge
+  // reads what the first synchronizer stage took two edges before it.
+  function automatic int commit_raised_at(realtime at);
+    if (commit_phase == COMMIT_RAISED)
+      return (at >= commit_raise_time) ? 1 : 0;
+    if (commit_phase == COMMIT_APPLIED) begin
+      if (at < commit_apply_time + 2 * RING_PERIOD)
+        return 1;
+      if (at < commit_apply_time + 2 * RING_PERIOD + 3.5 * pix_period)
+        return 2;
+    end
+    return 0;
+  endfunction
+
+  function automatic void record_frame_number(realtime now);
+    if (input_model.frame_number != frame_recorded) begin
+      frame_recorded = input_model.frame_number;
+      frame_change_time.push_back(now + pix_period / 2);
+      frame_change_number.push_back(frame_recorded);
+    end
+  endfunction
+
+  // FRAME as the node may read it at a ring edge, from the first synchronizer
+  // stage two edges before. The Gray copy reaches that stage within three
+  // pixel periods of the TUSER transfer, the crossing bound included.
+  function automatic void ring_frame_view(realtime at, ref int numbers[$]);
+    realtime seen = at - 2 * RING_PERIOD - 3.5 * pix_period;
+    realtime unseen = at - 2 * RING_PERIOD + 0.5 * pix_period;
+    int settled = 0;
+    numbers.delete();
+    foreach (frame_change_time[i])
+      if (frame_change_time[i] <= seen)
+        settled = frame_change_number[i];
+    numbers.push_back(settled);
+    foreach (frame_change_time[i])
+      if (frame_change_time[i] > seen && frame_change_time[i] <= unseen)
+        numbers.push_back(frame_change_number[i]);
+  endfunction
+
+  // Outcomes that a CANCEL decoded at decode and settled at at may have:
+  // bit 0 when it may be refused, bit 1 when it may be carried out
+  function automatic logic [1:0] cancel_outcomes(realtime decode, realtime at);
+    int raised_decode = commit_raised_at(decode);
+    int raised_settle = commit_raised_at(at);
+    int numbers[$];
+    bit margin_met[2] = '{0, 0};
+    bit margin_missed[2] = '{0, 0};
+    logic [1:0] outcomes;
+
+    for (int e = 0; e < 2; e++) begin
+      ring_frame_view(e == 0 ? decode : at, numbers);
+      foreach (numbers[i])
+        if (cancel_in_margin(commit_target, numbers[i]))
+          margin_met[e] = 1;
+        else
+          margin_missed[e] = 1;
+    end
+    outcomes[0] = raised_decode != 1 || raised_settle != 1 || !commit_at_frame || margin_missed[0] || margin_missed[1];
+    outcomes[1] = raised_decode != 0 && raised_settle != 0 && commit_at_frame && margin_met[0] && margin_met[1];
+    return outcomes;
+  endfunction
+
   function automatic bit ring_edge_between(realtime from, realtime to);
     realtime next_edge = RING_PHASE + $ceil((from - RING_PHASE) / RING_PERIOD) * RING_PERIOD;
     return next_edge <= to;
@@ -563,6 +632,7 @@
 
     if (in_reset) begin
       input_model.reset(now);
+      record_frame_number(now);
       pixel_checking = 1;
       foreach (output_rows[i])
         if (output_rows[i].last > cycle)
@@ -578,6 +648,7 @@
     else
       input_model.step(cycle, item.valid, item.user, item.last, int'(item.data), now,
                        commit_visibility(now), commit_config, commit_at_frame, commit_target);
+    record_frame_number(now);
     if (input_model.hazard != "")
       fail($sformatf("stimulus hazard at edge %0d: %s", cycle, input_model.hazard));
     if (input_model.commit_applied) begin
@@ -646,6 +717,8 @@
   logic [15:0] response_data[int];
   bit background_traffic = 0;
   int foreign_packets = 0;
+  bit ring_reset_cuts = 0;
+  int requests_cut = 0;
 
   function automatic void ring_push(bit valid, bit sop, logic [7:0] data);
     ring_item_t item;
@@ -696,6 +769,7 @@
     logic [1:0] chosen_result = RESULT_OK;
     logic [15:0] chosen_data = 0;
     logic [1:0] seen_result = ring_out_data[3:2];
+    logic [1:0] cancel_choices = 2'b01;
 
     // A COMMIT sees the pending state from its decoding edge to its settling edge
     if (command == CMD_WRITE && address == ADDR_COMMIT && pending != settled_pending)
@@ -715,18 +789,22 @@
         read_unknown[NODE_PIXEL_RESET] = 1;
     end
 
+    if (command == CMD_WRITE && address == ADDR_CANCEL)
+      cancel_choices = cancel_outcomes(decode, at);
+
     // Every combination of what the node may have seen
     for (int p = 0; p < 2; p++)
-      for (int q = 0; q < 2; q++) begin
-        logic [1:0] result;
-        if ((pending != 2 && p != pending) || (refusal != 2 && q != refusal))
-          continue;
-        result = ring_registers.result(command, address, value, p, q);
-        if (!found || (result == seen_result && chosen_result != seen_result)) begin
-          chosen_result = result;
-          found = 1;
+      for (int q = 0; q < 2; q++)
+        for (int c = 0; c < 2; c++) begin
+          logic [1:0] result;
+          if ((pending != 2 && p != pending) || (refusal != 2 && q != refusal) || !cancel_choices[c])
+            continue;
+          result = ring_registers.result(command, address, value, p, q, c);
+          if (!found || (result == seen_result && chosen_result != seen_result)) begin
+            chosen_result = result;
+            found = 1;
+          end
         end
-      end
     chosen_data = ring_registers.read_value(address, settled_pending == 1, reset_bit == 1, input_model.flags,
                                             input_model.frame_number);
 
@@ -772,6 +850,13 @@
         commit_at_frame = value[COMMIT_AT_FRAME];
         commit_target = int'(value[7:0]);
       end
+      else if (address == ADDR_CANCEL) begin
+        if (commit_phase != COMMIT_RAISED)
+          fail("CANCEL carried out for a commit that was already applied or dropped");
+        commit_phase = COMMIT_IDLE;
+        commit_drop_time = at;
+        cancels_carried_out++;
+      end
       else
         ring_registers.write(address, value, malformed_edge >= first + 4);
     end
@@ -871,8 +956,12 @@
       for (int i = 0; i < RING_FORWARD; i++)
         history_valid[int'((cycle - i) & 15)] = 0;
       foreach (ring_responses[i])
-        if (ring_responses[i].first + RING_FORWARD + 2 >= cycle)
-          fail("stimulus hazard: ring reset while a request is carried out");
+        if (ring_responses[i].first + RING_FORWARD + 2 >= cycle) begin
+          if (ring_reset_cuts)
+            requests_cut++;
+          else
+            fail("stimulus hazard: ring reset while a request is carried out");
+        end
       ring_responses.delete();
       ring_parser.reset();
       ring_registers.reset();
@@ -928,8 +1017,9 @@
     if (finished)
       return;
     finished = 1;
-    $display("run %s: %0d output pixels in %0d frames, %0d ring responses, %0d commits applied, %0d frames started",
-             test_name, seen_pixels, seen_frames, responses_seen, commits_applied, input_model == null ? 0 : input_model.frames_started);
+    $display("run %s: %0d output pixels in %0d frames, %0d ring responses, %0d commits applied, %0d cancelled, %0d frames started",
+             test_name, seen_pixels, seen_frames, responses_seen, commits_applied, cancels_carried_out,
+             input_model == null ? 0 : input_model.frames_started);
     if (errors == 0)
       $display("BENCH PASS");
     else begin
@@ -1059,6 +1149,39 @@
     join
   endtask
 
+  // Two requests in back-to-back packets
+  task automatic request_pair(logic [1:0] first_command, logic [7:0] first_address, logic [15:0] first_value,
+                              logic [1:0] second_command, logic [7:0] second_address, logic [15:0] second_value,
+                              output logic [1:0] first_result, output logic [1:0] second_result,
+                              output logic [15:0] second_data);
+    int ticket = requests_sent;
+    while (ring_queue.size() != 0)
+      @(negedge clk_ring);
+    requests_sent += 2;
+    ring_packet(ring_node_id, first_command, first_address, first_value);
+    ring_packet(ring_node_id, second_command, second_address, second_value);
+    while (responses_seen < requests_sent)
+      @(negedge clk_ring);
+    first_result = response_result[ticket];
+    second_result = response_result[ticket + 1];
+    second_data = response_data[ticket + 1];
+  endtask
+
+  // The configuration that differs from the active one, to commit next
+  function automatic rmsc_config other_config(rmsc_config first, rmsc_config second);
+    return (input_model.active.describe() == first.describe()) ? second : first;
+  endfunction
+
+  // Whether a commit was applied since applied_before, and at which frame
+  function automatic void expect_applied(string what, int applied_before, bit expect_apply, int target, bit late);
+    if (!expect_apply && commits_applied != applied_before)
+      fail($sformatf("%s: the commit was applied at frame %0d", what, applied_frame));
+    if (expect_apply && (commits_applied != applied_before + 1 || applied_frame != target % FRAME_NUMBERS ||
+                         applied_late != late))
+      fail($sformatf("%s: %0d commits applied, last at frame %0d, late %0d, expected frame %0d, late %0d", what,
+                     commits_applied - applied_before, applied_frame, applied_late, target % FRAME_NUMBERS, late));
+  endfunction
+
   // Stage a configuration, then commit it
   task automatic stage(rmsc_config target);
     wait_commit_settled();
@@ -1294,6 +1417,7 @@
     rmsc_config first = make_config(64, 24, 1, 2);
     rmsc_config second = make_config(64, 24, 0, 5);
     image_source image;
+    int number;
 
     configure(first);
     background_traffic = 1;
@@ -1356,6 +1480,32 @@
       fail($sformatf("%0d commits applied, expected 2", commits_applied));
     background_traffic = 0;
     ring_drain();
+
+    // A CANCEL decoded just before a ring reset is lost, and the commit with it
+    stage(first);
+    read_frame(number);
+    commit_at(number + 3);
+    ring_drain();
+    ring_reset_cuts = 1;
+    ring_packet(ring_node_id, CMD_WRITE, ADDR_CANCEL, 16'h0000);
+    ring_queued_level = 0;
+    ring_idle(4);
+    ring_queued_level = 1;
+    ring_idle(4);
+    ring_drain();
+    ring_reset_cuts = 0;
+    if (requests_cut != 1)
+      fail($sformatf("%0d requests cut by the ring reset, expected the CANCEL", requests_cut));
+    expect_register(ADDR_NODE_STATUS, 16'h0000);
+    expect_register(ADDR_BLEND, 16'h0031);
+    for (int f = 0; f < 4; f++) begin
+      image = new(IMAGE_RANDOM, 39 + f, 64);
+      push_frame(image, 64, 24, MIN_HBLANK);
+      push_min_vblank(64, MIN_HBLANK);
+    end
+    pixel_wait_idle();
+    if (commits_applied != 2)
+      fail("the commit lost with the CANCEL to the ring reset was applied");
   endtask
 
   task automatic run_blanking_reset();
@@ -1502,8 +1652,13 @@
     write_register(ADDR_ID, 16'h0000, RESULT_BAD_ACCESS);
     write_register(ADDR_STATUS, 16'h001F, RESULT_BAD_ACCESS);
     write_register(ADDR_FRAME, 16'h0001, RESULT_BAD_ACCESS);
-    write_register(8'h08, 16'h0001, RESULT_BAD_ACCESS);
+    write_register(8'h09, 16'h0001, RESULT_BAD_ACCESS);
     write_register(8'h20, 16'h0001, RESULT_BAD_ACCESS);
+
+    // CANCEL with no commit pending, whatever its data
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+    write_register(ADDR_CANCEL, 16'hFFFF, RESULT_REFUSED);
+    expect_register(ADDR_NODE_STATUS, 16'h0000);
     foreach (width_values[i]) begin
       logic [7:0] address = (i == 0) ? 8'h08 : (i == 1) ? 8'h0F : (i == 2) ? 8'h20 : (i == 3) ? 8'h80 : 8'hFF;
       read_register(address, result, data);
@@ -1541,6 +1696,14 @@
     write_register(ADDR_COMMIT, 16'h0001, RESULT_REFUSED);
     write_register(ADDR_NODE_STATUS, 16'h0007, RESULT_OK);
     expect_register(ADDR_NODE_STATUS, 16'h0001);
+
+    // A commit with AT_FRAME low cannot be cancelled, and CANCEL reads as BAD_ACCESS
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+    write_register(ADDR_CANCEL, 16'h01FF, RESULT_REFUSED);
+    read_register(ADDR_CANCEL, result, data);
+    if (result !== RESULT_BAD_ACCESS)
+      fail($sformatf("read of CANCEL with a commit pending gave result %0d", result));
+    expect_register(ADDR_NODE_STATUS, 16'h0001);
     expect_register(ADDR_WIDTH, 16'd4);
     expect_register(ADDR_STATUS, 16'h0000);
     push_frame(image, 16, 8, MIN_HBLANK);
@@ -1672,6 +1835,192 @@
       fail($sformatf("%0d commits applied, expected 5", commits_applied));
   endtask
 
+  task automatic run_cancel_traffic();
+    rmsc_config full = make_config(4096, 8, 1, 3);
+    rmsc_config changed = make_config(4096, 8, 1, 0);
+    image_source image;
+    int number;
+    int started;
+    int applied;
+
+    steep_curve(changed);
+    pixel_wait_idle();
+    configure(full);
+    started = input_model.frames_started;
+    applied = commits_applied;
+    background_traffic = 1;
+    for (int f = 0; f < 5; f++) begin
+      image = new(IMAGE_SCENE, 151 + f, 4096);
+      push_frame(image, 4096, 8, MIN_HBLANK);
+      push_min_vblank(4096, MIN_HBLANK);
+    end
+
+    // Another configuration for three frames ahead, withdrawn in the first frame
+    wait_frames(started + 1);
+    wait_commit_settled();
+    stage(changed);
+    read_frame(number);
+    commit_at(number + 3);
+    pixel_cycles(2000);
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_OK);
+    expect_register(ADDR_NODE_STATUS, 16'h0000);
+    if (input_model.frames_started != started + 1)
+      fail("the CANCEL did not fall in the first frame");
+    pixel_wait_idle();
+    if (input_model.frames_started != started + 5)
+      fail($sformatf("%0d frames started, expected 5", input_model.frames_started - started));
+    expect_applied("full-width frames past a cancelled target", applied, 1, number + FRAME_NUMBERS - 1, 0);
+    expect_status(6'b01_0000);
+
+    // The staging registers hold the withdrawn values, and a COMMIT takes them
+    expect_register(ADDR_WIDTH, 16'd1024);
+    expect_register(ADDR_HEIGHT, 16'd2);
+    expect_register(ADDR_BLEND, {9'd0, 3'(changed.shift), 3'd0, changed.enable});
+    for (int i = 0; i < 16; i++)
+      expect_register(ADDR_CURVE + 8'(i), 16'(changed.curve[i]));
+    read_frame(number);
+    applied = commits_applied;
+    commit();
+    image = new(IMAGE_SCENE, 156, 4096);
+    push_frame(image, 4096, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    expect_applied("COMMIT of the withdrawn values", applied, 1, number, 0);
+    background_traffic = 0;
+    ring_drain();
+  endtask
+
+  // A pending commit ahead frames ahead of FRAME, on a FRAME of at least 3.
+  // At 126 ahead a pixel reset makes it late at frame 0, so frame 0 shows
+  // whether it is still pending. At 5 ahead it is within the CANCEL rule both
+  // before and after a reset.
+  task automatic commit_ahead(int ahead, rmsc_config first, rmsc_config second, image_source image, output int target);
+    int number;
+    for (int f = 0; f < 3; f++) begin
+      push_frame(image, 16, 8, MIN_HBLANK);
+      push_min_vblank(16, MIN_HBLANK);
+    end
+    pixel_wait_idle();
+    stage(other_config(first, second));
+    read_frame(number);
+    if (number < 3 || number > 100)
+      fail($sformatf("stimulus: FRAME %0d, where 3 to 100 is needed", number));
+    target = (number + ahead) % FRAME_NUMBERS;
+    commit_at(target);
+  endtask
+
+  // A wide frame start on the reset configuration, ending early after row 0
+  function automatic void push_reset_frame(image_source image);
+    push_row(image, 0, 4096, 1);
+    pixel_idle(MIN_HBLANK);
+    pixel_push(1, 1, 0, 0);
+  endfunction
+
+  task automatic run_cancel_pixel_reset();
+    rmsc_config narrow = make_config(16, 8, 1, 3);
+    rmsc_config changed = make_config(16, 8, 1, 0);
+    image_source image = new(IMAGE_RANDOM, 171, 16);
+    logic [1:0] result;
+    logic [15:0] data;
+    int target;
+    int applied;
+
+    steep_curve(changed);
+    pixel_wait_idle();
+    wait_commit_settled();
+
+    // Decoded a ring cycle before a short reset, and decoded in a reset: both
+    // refused, and the commit survives to frame 0
+    applied = commits_applied;
+    commit_ahead(126, narrow, changed, image, target);
+    short_reset_request(CMD_WRITE, ADDR_CANCEL, 16'h0000, -1, result, data);
+    if (result !== RESULT_REFUSED)
+      fail($sformatf("CANCEL decoded a ring cycle before a short pixel reset: result %0d", result));
+    pixel_drain();
+    ring_cycles(8);
+    pixel_reset_level(0);
+    pixel_push(0, 0, 0, 0);
+    pixel_drain();
+    ring_cycles(6);
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+    expect_register(ADDR_NODE_STATUS, 16'h0003);
+    pixel_reset_level(1);
+    pixel_idle(40);
+    pixel_drain();
+    ring_cycles(8);
+    expect_register(ADDR_NODE_STATUS, 16'h0001);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    expect_applied("commit kept through two pixel resets", applied, 1, 0, 1);
+    expect_status(6'b11_0000);
+    wait_commit_settled();
+
+    // With TARGET within the rule on either side of a reset, only the flag
+    // refuses these. The commit then waits for its frame counted from 0, and a
+    // CANCEL once the flag has fallen withdraws it.
+    applied = commits_applied;
+    commit_ahead(5, narrow, changed, image, target);
+    for (int offset = -1; offset <= 0; offset++) begin
+      short_reset_request(CMD_WRITE, ADDR_CANCEL, 16'h0000, offset, result, data);
+      if (result !== RESULT_REFUSED)
+        fail($sformatf("CANCEL decoded %0d ring cycles from a short pixel reset: result %0d", -offset, result));
+      pixel_drain();
+      ring_cycles(8);
+    end
+    pixel_reset_level(0);
+    pixel_push(0, 0, 0, 0);
+    pixel_drain();
+    ring_cycles(6);
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+    pixel_reset_level(1);
+    pixel_idle(40);
+    pixel_drain();
+    ring_cycles(8);
+    expect_register(ADDR_NODE_STATUS, 16'h0001);
+    expect_frame(0);
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_OK);
+    push_reset_frame(image);
+    pixel_wait_idle();
+    expect_applied("commit 5 ahead, withdrawn after the pixel resets", applied, 0, 0, 0);
+    configure(other_config(narrow, changed));
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+
+    // Settling one and two ring cycles after rst_pix_n falls, the reset is
+    // not seen, and the FRAME before it decides. Frame 0 then runs on the
+    // reset configuration and ends early after its row 0.
+    for (int offset = 2; offset >= 1; offset--) begin
+      applied = commits_applied;
+      commit_ahead(126, narrow, changed, image, target);
+      short_reset_request(CMD_WRITE, ADDR_CANCEL, 16'h0000, offset, result, data);
+      if (result !== RESULT_OK)
+        fail($sformatf("CANCEL settling %0d ring cycles after rst_pix_n falls: result %0d", 3 - offset, result));
+      pixel_drain();
+      ring_cycles(8);
+      expect_register(ADDR_NODE_STATUS, 16'h0000);
+      expect_frame(0);
+      push_reset_frame(image);
+      pixel_wait_idle();
+      expect_applied("CANCEL just after rst_pix_n falls", applied, 0, 0, 0);
+      expect_status(6'b00_1100);
+      configure(other_config(narrow, changed));
+      push_frame(image, 16, 8, MIN_HBLANK);
+      pixel_wait_idle();
+    end
+
+    // Settling three ring cycles after the fall, past the 44 ns in which the
+    // flag may go unseen
+    applied = commits_applied;
+    commit_ahead(126, narrow, changed, image, target);
+    short_reset_request(CMD_WRITE, ADDR_CANCEL, 16'h0000, 0, result, data);
+    if (result !== RESULT_REFUSED)
+      fail($sformatf("CANCEL settling three ring cycles after rst_pix_n falls: result %0d", result));
+    pixel_drain();
+    ring_cycles(8);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    expect_applied("CANCEL three ring cycles after rst_pix_n falls", applied, 1, 0, 1);
+  endtask
+
   task automatic run_pixel_reset_ring();
     rmsc_config narrow = make_config(16, 8, 1, 3);
     rmsc_config changed = make_config(16, 8, 1, 1);
@@ -1964,6 +2313,83 @@
       fail($sformatf("%0d commits applied, expected 12", commits_applied));
   endtask
 
+  // Frames of the minimum width that end early at the TUSER on the first
+  // pixel of row 1, 47 cycles from one start of frame to the next
+  function automatic void push_short_frames(image_source image, int count);
+    for (int f = 0; f < count; f++) begin
+      push_row(image, 0, 16, 1);
+      pixel_idle(MIN_HBLANK);
+      pixel_push(1, 1, 0, image.value(0, 1));
+      pixel_idle(FRAME_END_DELAY - MIN_HBLANK - 2);
+    end
+  endfunction
+
+  // A CANCEL of a commit that many frames ahead, with the first of three short
+  // frames starting offset pixel cycles after the CANCEL's settling edge. A
+  // commit 129 frames ahead is applied, late, at the first of them.
+  task automatic cancel_race(int ahead, int offset, rmsc_config first, rmsc_config second, image_source image,
+                             output logic [1:0] result);
+    longint decode_edge;
+    logic [15:0] data;
+    int number;
+    int applied;
+    bit late = ahead > 128;
+
+    pixel_wait_idle();
+    stage(other_config(first, second));
+    read_frame(number);
+    applied = commits_applied;
+    commit_at(number + ahead);
+    decode_edge = ring_edge + 8;
+    fork
+      request_decoded_at(CMD_WRITE, ADDR_CANCEL, 16'h0000, decode_edge, result, data);
+      begin
+        #(ring_edge_time(decode_edge + RESULT_SETTLE) + (offset - 1.5) * pix_period - $realtime);
+        push_short_frames(image, 3);
+        push_frame(image, 16, 8, MIN_HBLANK);
+      end
+    join
+    pixel_wait_idle();
+    wait_commit_settled();
+    expect_applied($sformatf("CANCEL %0d ahead, frames from %0d cycles after it settled, result %0d", ahead, offset, result),
+                   applied, result != RESULT_OK, late ? number : number + ahead, late);
+    expect_status(late ? 6'b11_1100 : 6'b01_1100);
+  endtask
+
+  task automatic run_cancel_race();
+    rmsc_config first = make_config(16, 8, 1, 3);
+    rmsc_config second = make_config(16, 8, 1, 0);
+    image_source image = new(IMAGE_RANDOM, 161, 16);
+    int aheads[3] = '{2, 1, 129};
+    logic [1:0] result;
+    int carried;
+    int refused;
+    int last_refused;
+
+    steep_curve(second);
+    foreach (aheads[a]) begin
+      int ahead = aheads[a];
+      carried = 0;
+      refused = 0;
+      last_refused = -1000;
+      for (int offset = -130; offset <= 20; offset += 2) begin
+        cancel_race(ahead, offset, first, second, image, result);
+        if (result == RESULT_OK)
+          carried++;
+        else begin
+          refused++;
+          last_refused = offset;
+        end
+        if ((ahead != 2 && result != RESULT_REFUSED) || (ahead == 2 && offset >= 0 && result != RESULT_OK))
+          fail($sformatf("CANCEL %0d frames ahead, frames from %0d cycles after it settled: result %0d", ahead, offset, result));
+      end
+      $display("cancel race %0d frames ahead: %0d carried out, %0d refused, the last refused at offset %0d", ahead, carried,
+               refused, last_refused);
+      if (ahead == 2 && (carried == 0 || refused == 0))
+        fail("the race sweep did not cross the margin's edge");
+    end
+  endtask
+
   task automatic run_random();
     int frames = 8;
     idle_noise = 1;
@@ -2177,6 +2603,123 @@
     expect_frame(1);
   endtask
 
+  task automatic run_cancel();
+    rmsc_config narrow = make_config(16, 8, 1, 3);
+    rmsc_config changed = make_config(16, 8, 1, 0);
+    image_source image = new(IMAGE_RANDOM, 141, 16);
+    int aheads[6] = '{0, 1, 2, 128, 129, 255};
+    logic [1:0] results[6] = '{RESULT_REFUSED, RESULT_REFUSED, RESULT_OK, RESULT_OK, RESULT_REFUSED, RESULT_REFUSED};
+    logic [15:0] values[6] = '{16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF, 16'h0102, 16'h0000};
+    logic [1:0] result;
+    logic [1:0] second_result;
+    logic [15:0] data;
+    rmsc_config kept;
+    int number;
+    int applied;
+    int cancels = cancels_carried_out;
+
+    steep_curve(changed);
+    configure(narrow);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    wait_commit_settled();
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+
+    // TARGET at the edges of the rule
+    foreach (aheads[i]) begin
+      bit carried = results[i] == RESULT_OK;
+      bit late = aheads[i] > 128;
+      int frames = carried ? 3 : (aheads[i] == 1) ? 2 : 1;
+      int applied_at;
+      stage(other_config(narrow, changed));
+      read_frame(number);
+      applied = commits_applied;
+      applied_at = late ? number : number + aheads[i];
+      commit_at(number + aheads[i]);
+      write_register(ADDR_CANCEL, values[i], results[i]);
+      expect_register(ADDR_NODE_STATUS, carried ? 16'h0000 : 16'h0001);
+      for (int f = 0; f < frames; f++) begin
+        push_frame(image, 16, 8, MIN_HBLANK);
+        push_min_vblank(16, MIN_HBLANK);
+      end
+      pixel_wait_idle();
+      expect_applied($sformatf("CANCEL %0d frames ahead", aheads[i]), applied, !carried, applied_at, late);
+      expect_status(late ? 6'b11_0000 : 6'b01_0000);
+      wait_commit_settled();
+    end
+
+    // The staging registers keep the cancelled values and take writes again.
+    // TARGET and AT_FRAME are kept too, so the second CANCEL is refused only
+    // because no request is raised.
+    read_frame(number);
+    kept = other_config(narrow, changed);
+    stage(kept);
+    commit_at(number + 5);
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_OK);
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+    expect_register(ADDR_WIDTH, 16'(kept.width / 4));
+    expect_register(ADDR_HEIGHT, 16'(kept.height / 4));
+    expect_register(ADDR_BLEND, {9'd0, 3'(kept.shift), 3'd0, kept.enable});
+    for (int i = 0; i < 16; i++)
+      expect_register(ADDR_CURVE + 8'(i), 16'(kept.curve[i]));
+    write_register(ADDR_CURVE + 8'd2, 16'd7, RESULT_OK);
+    expect_register(ADDR_CURVE + 8'd2, 16'd7);
+    write_register(ADDR_CURVE + 8'd2, 16'(kept.curve[2]), RESULT_OK);
+
+    // CANCEL right after a COMMIT is judged on that commit
+    read_frame(number);
+    applied = commits_applied;
+    request_pair(CMD_WRITE, ADDR_COMMIT, 16'h0100 | 16'((number + 3) % FRAME_NUMBERS), CMD_WRITE, ADDR_CANCEL, 16'h0000,
+                 result, second_result, data);
+    if (result !== RESULT_OK || second_result !== RESULT_OK)
+      fail($sformatf("COMMIT 3 frames ahead and CANCEL back to back: results %0d and %0d", result, second_result));
+    // With AT_FRAME low the CANCEL is refused, although TARGET is within the rule
+    request_pair(CMD_WRITE, ADDR_COMMIT, 16'((number + 3) % FRAME_NUMBERS), CMD_WRITE, ADDR_CANCEL, 16'h0000, result,
+                 second_result, data);
+    if (result !== RESULT_OK || second_result !== RESULT_REFUSED)
+      fail($sformatf("COMMIT with AT_FRAME low and CANCEL back to back: results %0d and %0d", result, second_result));
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    expect_applied("CANCEL right after a COMMIT with AT_FRAME low", applied, 1, number, 0);
+    wait_commit_settled();
+
+    // After an OK CANCEL, COMMIT_PENDING reads 0, and a staging write or a
+    // COMMIT in the very next packet is carried out
+    read_frame(number);
+    commit_at(number + 2);
+    request_pair(CMD_WRITE, ADDR_CANCEL, 16'h0000, CMD_READ, ADDR_NODE_STATUS, 16'h0000, result, second_result, data);
+    if (result !== RESULT_OK || second_result !== RESULT_OK || data !== 16'h0000)
+      fail($sformatf("NODE_STATUS right after a CANCEL: results %0d and %0d, data %h", result, second_result, data));
+    commit_at(number + 2);
+    request_pair(CMD_WRITE, ADDR_CANCEL, 16'h0000, CMD_WRITE, ADDR_BLEND, 16'h0051, result, second_result, data);
+    if (result !== RESULT_OK || second_result !== RESULT_OK)
+      fail($sformatf("staging write right after a CANCEL: results %0d and %0d", result, second_result));
+    expect_register(ADDR_BLEND, 16'h0051);
+    commit_at(number + 2);
+    applied = commits_applied;
+    request_pair(CMD_WRITE, ADDR_CANCEL, 16'h0000, CMD_WRITE, ADDR_COMMIT, 16'h0001, result, second_result, data);
+    if (result !== RESULT_OK || second_result !== RESULT_OK)
+      fail($sformatf("COMMIT right after a CANCEL: results %0d and %0d", result, second_result));
+    ring_cycles(3);
+    expect_register(ADDR_NODE_STATUS, 16'h0001);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    expect_applied("COMMIT right after a CANCEL", applied, 1, number, 0);
+
+    // After the acknowledge, and once the handshake has ended
+    read_frame(number);
+    stage(other_config(narrow, changed));
+    commit_at(number);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    wait_frames(input_model.frames_started + 1);
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+    wait_commit_settled();
+    write_register(ADDR_CANCEL, 16'h0000, RESULT_REFUSED);
+    pixel_wait_idle();
+    if (cancels_carried_out != cancels + 7)
+      fail($sformatf("%0d CANCELs carried out, expected 7", cancels_carried_out - cancels));
+  endtask
+
   task automatic run_frame_wrap();
     rmsc_config narrow = make_config(16, 8, 1, 3);
     rmsc_config changed = make_config(16, 8, 1, 1);
@@ -2279,8 +2822,10 @@
       watchdog_ns = 200000.0;
     if (test_name == "pixel_reset_ring")
       watchdog_ns = 300000.0;
-    if (test_name == "at_frame")
+    if (test_name == "at_frame" || test_name == "commit")
       watchdog_ns = 500000.0;
+    if (test_name == "protocol")
+      watchdog_ns = 1500000.0;
 
     tables = new(DIRECTIONS);
     input_model = new(tables);
@@ -2299,17 +2844,25 @@
       "reset_ring": run_reset_ring();
       "blanking_reset": run_blanking_reset();
       "ring": run_ring();
-      "commit": run_commit();
+      "commit": begin
+        run_commit();
+        run_cancel_traffic();
+      end
       "pixel_reset_ring": begin
         run_pixel_reset_ring();
         reset_between_sequences();
         run_short_reset();
+        run_cancel_pixel_reset();
+      end
+      "protocol": begin
+        run_protocol();
+        run_cancel_race();
       end
-      "protocol": run_protocol();
       "random": run_random();
       "at_frame": begin
         run_at_frame();
         run_frame_wrap();
+        run_cancel();
       end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
