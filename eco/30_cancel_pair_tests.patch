--- a/tb/rmsc_tb.sv
+++ b/tb/rmsc_tb.sv
@@ -273,6 +273,9 @@
     pixel_queued_level = level;
   endfunction
 
+  // rst_pix_n held high until this time, for a reset that falls between clk_pix edges
+  realtime reset_fall_time = 0;
+
   // Pull rst_pix_n low from the next clk_pix edge on, over whatever is queued
   function automatic void pixel_reset_pulse(int cycles);
     while (pixel_queue.size() < cycles)
@@ -341,6 +344,12 @@
   bit applied_late = 0;
   int cancels_carried_out = 0;
 
+  // In the pixel-reset hazard run a CANCEL may be answered OK for a commit
+  // that frame 0 has applied, and STATUS.LATE may be left unchecked
+  bit reset_hazard = 0;
+  int cancels_after_apply = 0;
+  bit late_unchecked = 0;
+
   function automatic realtime commit_settle();
     return 10 * RING_PERIOD + 10 * pix_period;
   endfunction
@@ -603,7 +612,7 @@
       item.data = junk[31:16];
     end
 
-    rst_pix_n = item.reset_n;
+    rst_pix_n = item.reset_n || now < reset_fall_time;
     s_axis_tvalid = item.valid;
     s_axis_tuser = item.user;
     s_axis_tlast = item.last;
@@ -778,6 +787,8 @@
     for (int b = 0; b < FLAG_COUNT; b++)
       if (input_model.flag_time[b] > at - 4 * RING_PERIOD - 4 * pix_period || at < ring_settle_until)
         status_unknown[b] = 1;
+    if (late_unchecked)
+      status_unknown[FLAG_LATE] = 1;
     if (address == ADDR_STATUS)
       read_unknown = {10'd0, status_unknown};
     if (address == ADDR_NODE_STATUS) begin
@@ -851,10 +862,14 @@
         commit_target = int'(value[7:0]);
       end
       else if (address == ADDR_CANCEL) begin
-        if (commit_phase != COMMIT_RAISED)
-          fail("CANCEL carried out for a commit that was already applied or dropped");
-        commit_phase = COMMIT_IDLE;
-        commit_drop_time = at;
+        if (commit_phase == COMMIT_APPLIED && reset_hazard)
+          cancels_after_apply++;
+        else begin
+          if (commit_phase != COMMIT_RAISED)
+            fail("CANCEL carried out for a commit that was already applied or dropped");
+          commit_phase = COMMIT_IDLE;
+          commit_drop_time = at;
+        end
         cancels_carried_out++;
       end
       else
@@ -2021,6 +2036,293 @@
     expect_applied("CANCEL three ring cycles after rst_pix_n falls", applied, 1, 0, 1);
   endtask
 
+  // A pixel reset of cycles clk_pix cycles whose pin falls at time fall,
+  // which may lie between clock edges. The queue holds the reset from the
+  // falling clk_pix edge before the rising edge that first samples it, and
+  // drive_pixel keeps the pin high until fall. With an image, a 16 x 8 frame
+  // follows, its TUSER at the first edge that can take a transfer.
+  task automatic pixel_reset_fall_at(realtime fall, int cycles, image_source image, output realtime sampled);
+    longint period_ps = longint'(pix_period * 1000.0);
+    longint rise_ps = period_ps - period_ps / 2;
+    longint fall_ps = longint'(fall * 1000.0);
+    longint sample;
+    realtime falling_edge;
+
+    // A fall on a rising edge is moved 1 ps later, past the race
+    if ((fall_ps - rise_ps) % period_ps == 0) begin
+      fall_ps++;
+      fall = fall_ps / 1000.0;
+    end
+    sample = (fall_ps - rise_ps) / period_ps + 1;
+    sampled = (rise_ps + sample * period_ps) / 1000.0;
+    falling_edge = (sample * period_ps) / 1000.0;
+
+    if (((fall < falling_edge) ? fall : falling_edge) - 0.1 < $realtime) begin
+      fail($sformatf("stimulus timing: too late for a reset falling at %0.3f ns", fall));
+      return;
+    end
+    #(((fall < falling_edge) ? fall : falling_edge) - 0.1 - $realtime);
+    reset_fall_time = fall;
+    pixel_reset_pulse(cycles);
+    if (image != null) begin
+      pixel_idle(2);
+      push_frame(image, 16, 8, MIN_HBLANK);
+    end
+    #(fall - $realtime);
+    rst_pix_n = 0;
+  endtask
+
+  function automatic string result_name(logic [1:0] result);
+    case (result)
+      RESULT_OK: return "OK";
+      RESULT_REFUSED: return "REFUSED";
+      RESULT_BAD_ACCESS: return "BAD_ACCESS";
+      RESULT_BAD_COMMAND: return "BAD_COMMAND";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // The pixel-reset flag is set at the third clk_pix edge after rst_pix_n
+  // falls, two to three pixel periods later, and crosses in up to one more.
+  // The settling edge reads the synchronizer's first stage from two ring
+  // edges before, so a fall more than seen_lead() before it refuses the
+  // CANCEL, and one no more than unseen_lead() before it cannot.
+  function automatic realtime seen_lead();
+    return 2 * RING_PERIOD + 4 * pix_period;
+  endfunction
+
+  function automatic realtime unseen_lead();
+    return 2 * RING_PERIOD + 2 * pix_period;
+  endfunction
+
+  // A commit ahead frames past FRAME, then a CANCEL whose settling edge comes
+  // lead after rst_pix_n falls for a short reset. If frame 0 is due for the
+  // target, frame 0 shows whether the commit survived; if not, a second
+  // CANCEL once the flag has fallen does.
+  task automatic cancel_reset_point(int ahead, realtime lead, rmsc_config first, rmsc_config second,
+                                    image_source image, output logic [1:0] result, output realtime sampled);
+    longint decode_edge;
+    realtime fall;
+    logic [15:0] data;
+    int number;
+    int target;
+    int applied;
+    string what;
+
+    pixel_wait_idle();
+    stage(other_config(first, second));
+    read_frame(number);
+    target = (number + ahead) % FRAME_NUMBERS;
+    applied = commits_applied;
+    commit_at(target);
+    decode_edge = ring_edge + 8;
+    fall = ring_edge_time(decode_edge + RESULT_SETTLE) - lead;
+    fork
+      request_decoded_at(CMD_WRITE, ADDR_CANCEL, 16'h0000, decode_edge, result, data);
+      pixel_reset_fall_at(fall, SHORT_RESET, null, sampled);
+    join
+    sampled = sampled - fall;
+    what = $sformatf("CANCEL %0d ahead settling %0.2f ns after rst_pix_n falls, result %0d", ahead, lead, result);
+    pixel_drain();
+    ring_cycles(8);
+    expect_register(ADDR_NODE_STATUS, (result == RESULT_OK) ? 16'h0000 : 16'h0001);
+
+    if (commit_due(0, 1, target)) begin
+      if (result == RESULT_OK)
+        push_reset_frame(image);
+      else
+        push_frame(image, 16, 8, MIN_HBLANK);
+      pixel_wait_idle();
+      expect_applied(what, applied, result != RESULT_OK, 0, 1);
+      expect_status((result == RESULT_OK) ? 6'b00_1100 : 6'b11_0000);
+    end
+    else begin
+      write_register(ADDR_CANCEL, 16'h0000, (result == RESULT_OK) ? RESULT_REFUSED : RESULT_OK);
+      expect_register(ADDR_NODE_STATUS, 16'h0000);
+      expect_applied(what, applied, 0, 0, 0);
+    end
+  endtask
+
+  // The fall of rst_pix_n swept across the edge of the time in which the
+  // flag may go unseen, in steps of 0.25 ns. TARGET 2 ahead of FRAME 0 lies
+  // within the rule before and after the reset, so only the flag refuses.
+  // TARGET 128 ahead of FRAME 1 is due at frame 0 after the reset, which
+  // starts once the withdrawal has arrived.
+  task automatic run_cancel_reset_sweep();
+    rmsc_config narrow = make_config(16, 8, 1, 3);
+    rmsc_config changed = make_config(16, 8, 1, 0);
+    image_source image = new(IMAGE_RANDOM, 181, 16);
+    int aheads[2] = '{2, 128};
+    logic [1:0] result;
+    realtime sampled;
+    realtime third_edge;
+
+    steep_curve(changed);
+    $display("cancel reset sweep: refused for a fall more than %0.2f ns before the settling edge, carried out up to %0.2f ns, either in between",
+             seen_lead(), unseen_lead());
+    foreach (aheads[a]) begin
+      int carried = 0;
+      int refused = 0;
+      realtime longest_carried = 0;
+      realtime shortest_refused = 1000;
+      realtime edge_carried = 0;
+      realtime edge_refused = 1000;
+
+      if (aheads[a] == 128) begin
+        push_reset_frame(image);
+        pixel_wait_idle();
+      end
+      for (int step = 0; step <= 48; step++) begin
+        realtime lead = 38.0 + 0.25 * step;
+        cancel_reset_point(aheads[a], lead, narrow, changed, image, result, sampled);
+        third_edge = lead - sampled - 2 * pix_period;
+        $display("cancel reset fall %0.2f ns before the settling edge, TARGET %0d ahead: third clk_pix edge %0.3f ns before it, %s",
+                 lead, aheads[a], third_edge, result_name(result));
+        if (result == RESULT_OK) begin
+          carried++;
+          if (lead > longest_carried)
+            longest_carried = lead;
+          if (third_edge > edge_carried)
+            edge_carried = third_edge;
+        end
+        else begin
+          refused++;
+          if (lead < shortest_refused)
+            shortest_refused = lead;
+          if (third_edge < edge_refused)
+            edge_refused = third_edge;
+        end
+        if ((lead > seen_lead() && result !== RESULT_REFUSED) || (lead <= unseen_lead() && result !== RESULT_OK) ||
+            (result !== RESULT_OK && result !== RESULT_REFUSED))
+          fail($sformatf("CANCEL %0d ahead settling %0.2f ns after rst_pix_n falls: result %0d", aheads[a], lead, result));
+      end
+      $display("cancel reset sweep TARGET %0d ahead: %0d carried out, %0d refused, carried out for falls up to %0.2f ns, refused from %0.2f ns",
+               aheads[a], carried, refused, longest_carried, shortest_refused);
+      $display("cancel reset sweep TARGET %0d ahead: carried out for a third edge up to %0.3f ns before the settling edge, refused from %0.3f ns",
+               aheads[a], edge_carried, edge_refused);
+      if (carried == 0 || refused == 0)
+        fail("the reset sweep did not cross the edge");
+    end
+  endtask
+
+  // What firmware must avoid: rst_pix_n falls 30 ns before a CANCEL settles,
+  // and frame 0 starts at the fifth clk_pix edge after the fall, before the
+  // withdrawal can reach the pixel domain, with a TARGET that frame 0 is due
+  // at. Three packets follow the CANCEL back to back, decoded one, five and
+  // nine ring edges after it settles: a staging write and a NODE_STATUS read
+  // in the order given, then a staging write.
+  task automatic cancel_reset_hazard(int target, bit status_first, rmsc_config first, rmsc_config second,
+                                     image_source image);
+    longint decode_edge;
+    realtime fall;
+    realtime sampled;
+    logic [1:0] results[4];
+    logic [15:0] data[4];
+    logic [15:0] blend;
+    int number;
+    int applied;
+    int ticket;
+    int status_index = status_first ? 1 : 2;
+    int write_index = status_first ? 2 : 1;
+    realtime queue_time;
+
+    pixel_wait_idle();
+    stage(other_config(first, second));
+    blend = ring_registers.blend;
+    read_frame(number);
+    applied = commits_applied;
+    commit_at(target);
+    decode_edge = ring_edge + 8;
+    fall = ring_edge_time(decode_edge + RESULT_SETTLE) - 30.0;
+    queue_time = ring_edge_time(decode_edge - 5) + 1.0;
+    fork
+      begin
+        while (ring_queue.size() != 0)
+          @(negedge clk_ring);
+        if ($realtime > queue_time)
+          fail("stimulus timing: too late for the CANCEL before a pixel reset");
+        else
+          #(queue_time - $realtime);
+        ticket = requests_sent;
+        requests_sent += 4;
+        ring_packet(ring_node_id, CMD_WRITE, ADDR_CANCEL, 16'h0000);
+        if (status_first)
+          ring_packet(ring_node_id, CMD_READ, ADDR_NODE_STATUS, 16'h0000);
+        ring_packet(ring_node_id, CMD_WRITE, ADDR_BLEND, blend ^ 16'h0001);
+        if (!status_first)
+          ring_packet(ring_node_id, CMD_READ, ADDR_NODE_STATUS, 16'h0000);
+        ring_packet(ring_node_id, CMD_WRITE, ADDR_BLEND, blend);
+        while (responses_seen < requests_sent)
+          @(negedge clk_ring);
+        for (int i = 0; i < 4; i++) begin
+          results[i] = response_result[ticket + i];
+          data[i] = response_data[ticket + i];
+        end
+      end
+      pixel_reset_fall_at(fall, 2, image, sampled);
+    join
+    pixel_wait_idle();
+
+    $display("cancel reset hazard TARGET %0d from FRAME %0d: CANCEL %s, %0d commit applied at frame %0d, late %0d",
+             target, number, result_name(results[0]), commits_applied - applied, applied_frame, applied_late);
+    $display("cancel reset hazard TARGET %0d: staging write decoded at settling edge + %0d %s, NODE_STATUS %h sampled at + %0d, staging write decoded at + 9 %s",
+             target, 4 * write_index - 3, result_name(results[write_index]), data[status_index], 4 * status_index,
+             result_name(results[3]));
+    if (results[0] !== RESULT_OK)
+      fail($sformatf("CANCEL settling 30 ns after rst_pix_n falls, TARGET %0d: result %0d", target, results[0]));
+
+    // COMMIT_PENDING and refused staging writes may last two ring cycles past the settling edge
+    if (results[write_index] !== RESULT_OK && (results[write_index] !== RESULT_REFUSED || write_index != 1))
+      fail($sformatf("staging write decoded %0d ring edges after the CANCEL settled: result %0d", 4 * write_index - 3,
+                     results[write_index]));
+    if (results[status_index] !== RESULT_OK || data[status_index][NODE_COMMIT_PENDING] !== 1'b0)
+      fail($sformatf("NODE_STATUS sampled %0d ring edges after the CANCEL settled: result %0d, data %h", 4 * status_index,
+                     results[status_index], data[status_index]));
+    if (results[3] !== RESULT_OK)
+      fail($sformatf("staging write decoded 9 ring edges after the CANCEL settled: result %0d", results[3]));
+    expect_register(ADDR_BLEND, blend);
+
+    // Frame 1 cannot apply it, and the frames after run on what frame 0 applied
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    if (commits_applied != applied + 1 || applied_frame != 0)
+      fail($sformatf("hazard TARGET %0d: %0d commits applied, the last at frame %0d", target, commits_applied - applied,
+                     applied_frame));
+    ring_cycles(6);
+    read_register(ADDR_STATUS, results[0], data[0]);
+    $display("cancel reset hazard TARGET %0d: STATUS %h after frames 0 and 1", target, data[0]);
+    if (results[0] !== RESULT_OK || (data[0] & (late_unchecked ? 16'hFFDF : 16'hFFFF)) !== 16'h0010)
+      fail($sformatf("STATUS after frames 0 and 1: result %0d, data %h", results[0], data[0]));
+  endtask
+
+  task automatic run_cancel_reset_hazard();
+    rmsc_config narrow = make_config(16, 8, 1, 3);
+    rmsc_config changed = make_config(16, 8, 1, 0);
+    image_source image = new(IMAGE_RANDOM, 191, 16);
+    int number;
+
+    steep_curve(changed);
+    configure(narrow);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    reset_hazard = 1;
+
+    // TARGET 129, 128 ahead of FRAME 1, is late at frame 0. The specification
+    // gives no outcome for LATE here, so STATUS.LATE is printed, not checked.
+    late_unchecked = 1;
+    cancel_reset_hazard(129, 0, narrow, changed, image);
+    late_unchecked = 0;
+
+    // TARGET 0, 126 ahead of FRAME 130, is on time at frame 0
+    push_short_frames(image, 128);
+    pixel_wait_idle();
+    read_frame(number);
+    if (number != 130)
+      fail($sformatf("FRAME %0d before the second hazard, expected 130", number));
+    cancel_reset_hazard(0, 1, narrow, changed, image);
+    $display("cancel reset hazard: %0d CANCELs answered OK for a commit that frame 0 had applied", cancels_after_apply);
+  endtask
+
   task automatic run_pixel_reset_ring();
     rmsc_config narrow = make_config(16, 8, 1, 3);
     rmsc_config changed = make_config(16, 8, 1, 1);
@@ -2824,7 +3126,7 @@
       watchdog_ns = 300000.0;
     if (test_name == "at_frame" || test_name == "commit")
       watchdog_ns = 500000.0;
-    if (test_name == "protocol")
+    if (test_name == "protocol" || test_name == "cancel_reset_sweep")
       watchdog_ns = 1500000.0;
 
     tables = new(DIRECTIONS);
@@ -2859,6 +3161,8 @@
         run_cancel_race();
       end
       "random": run_random();
+      "cancel_reset_sweep": run_cancel_reset_sweep();
+      "cancel_reset_hazard": run_cancel_reset_hazard();
       "at_frame": begin
         run_at_frame();
         run_frame_wrap();
--- a/tb/rmsc_pair_tb.sv
+++ b/tb/rmsc_pair_tb.sv
@@ -16,6 +16,7 @@
   localparam int FRAMES = 10;
   localparam int COMMIT_LEAD = 530;
   localparam int ERROR_LIMIT = 10;
+  localparam int CANCEL_FRAMES = 17;
 
   // Clocks, resets and the shared stream timing
   logic clk_pix = 0;
@@ -176,6 +177,15 @@
     int old_votes[$];
     int new_votes[$];
 
+    // One bit for each candidate configuration that a port frame still agrees with
+    int frame_masks[$];
+
+    // Frame numbers as the pixel domain takes them, and a request dropped by CANCEL
+    realtime number_times[$];
+    int numbers[$];
+    realtime drop_time;
+    int cancels_carried_out;
+
     function new(int node, rmsc_tables tables);
       this.node = node;
       pixels = new(tables);
@@ -189,11 +199,15 @@
       port_frames = 0;
       foreach (in_valid[i])
         in_valid[i] = 0;
+      number_times.push_back(0);
+      numbers.push_back(0);
+      drop_time = -1.0e9;
+      cancels_carried_out = 0;
     endfunction
 
     function int visibility(realtime now);
       if (!raised)
-        return COMMIT_NONE;
+        return (now < drop_time + 5 * PIXEL_PERIOD) ? COMMIT_UNSURE : COMMIT_NONE;
       return (now < raise_time + RING_PERIOD + 4 * PIXEL_PERIOD) ? COMMIT_UNSURE : COMMIT_WAITING;
     endfunction
 
@@ -207,16 +221,71 @@
       return 0;
     endfunction
 
+    function void record_number(realtime now);
+      if (pixels.frame_number != numbers[numbers.size() - 1]) begin
+        number_times.push_back(now + PIXEL_PERIOD / 2);
+        numbers.push_back(pixels.frame_number);
+      end
+    endfunction
+
+    // FRAME as this node may read it at a ring edge. The edge reads what the
+    // first synchronizer stage took two ring periods before, and the Gray copy
+    // gets there up to two pixel periods after the start of frame.
+    function void frame_views(realtime at, ref int views[$]);
+      realtime seen = at - 2 * RING_PERIOD - 3 * PIXEL_PERIOD;
+      realtime unseen = at - 2 * RING_PERIOD;
+      views.delete();
+      views.push_back(numbers[0]);
+      foreach (number_times[i])
+        if (number_times[i] <= seen)
+          views[0] = numbers[i];
+      foreach (number_times[i])
+        if (number_times[i] > seen && number_times[i] <= unseen)
+          views.push_back(numbers[i]);
+    endfunction
+
+    // A raised request that the ring node has not seen acknowledged: 1 or 0,
+    // or 2 while the acknowledge crosses
+    function int raised_at(realtime at);
+      if (raised || at < apply_time)
+        return (at >= raise_time) ? 1 : 0;
+      if (at < apply_time + 2 * RING_PERIOD + 4 * PIXEL_PERIOD)
+        return 2;
+      return 0;
+    endfunction
+
+    // Outcomes that a CANCEL may have: bit 0 when it may be refused, bit 1
+    // when it may be carried out
+    function logic [1:0] cancel_outcomes(realtime decode, realtime at);
+      int views[$];
+      int raised_state[2];
+      bit met[2] = '{0, 0};
+      bit missed[2] = '{0, 0};
+      for (int e = 0; e < 2; e++) begin
+        raised_state[e] = raised_at(e == 0 ? decode : at);
+        frame_views(e == 0 ? decode : at, views);
+        foreach (views[i])
+          if (cancel_in_margin(commit_target, views[i]))
+            met[e] = 1;
+          else
+            missed[e] = 1;
+      end
+      return {raised_state[0] != 0 && raised_state[1] != 0 && commit_at_frame && met[0] && met[1],
+              raised_state[0] != 1 || raised_state[1] != 1 || !commit_at_frame || missed[0] || missed[1]};
+    endfunction
+
     // One clk_pix edge of the input
     function string step_pixel(longint cycle, bit in_reset, bit valid, bit user, bit last, int data, realtime now);
       if (in_reset) begin
         pixels.reset(now);
+        record_number(now);
         foreach (rows[i])
           if (rows[i].last > cycle)
             rows[i].last = cycle;
         return "";
       end
       pixels.step(cycle, valid, user, last, data, now, visibility(now), commit_config, commit_at_frame, commit_target);
+      record_number(now);
       if (pixels.commit_applied) begin
         raised = 0;
         apply_time = now;
@@ -278,6 +347,33 @@
       return "";
     endfunction
 
+    // Port frames against the candidates, from the pixels in which they differ
+    function void match_candidates(longint transfer, logic valid, logic user, logic [15:0] data,
+                                   rmsc_config candidates[$]);
+      if (valid === 1'b1 && user === 1'b1)
+        frame_masks.push_back((1 << candidates.size()) - 1);
+      if (valid === 1'b1 && frame_masks.size() != 0 && rows.size() != 0 && rows[0].first <= transfer &&
+          rows[0].last >= transfer) begin
+        int x = int'(transfer - rows[0].first);
+        int r = rows[0].row;
+        foreach (candidates[c])
+          if (data !== 16'(rows[0].frame.output_pixel_with(x, r, candidates[c])))
+            frame_masks[frame_masks.size() - 1] &= ~(1 << c);
+      end
+    endfunction
+
+    // The one candidate that port frame f agrees with, -1 if none, -2 if several
+    function int port_configuration(int f);
+      int found = -1;
+      for (int c = 0; c < 32; c++)
+        if (frame_masks[f][c]) begin
+          if (found >= 0)
+            return -2;
+          found = c;
+        end
+      return found;
+    endfunction
+
     // First port frame on the new configuration, -1 if none, -2 if a frame mixes them
     function int switch_frame();
       for (int f = 0; f < port_frames; f++) begin
@@ -306,7 +402,7 @@
     endfunction
 
     // Outcome of a request at the edge where its result settles
-    function void resolve(int index, realtime at);
+    function void resolve(int index, realtime at, logic [1:0] seen_result);
       logic [1:0] command = responses[index].request[0][1:0];
       logic [7:0] address = responses[index].request[1];
       logic [15:0] value = {responses[index].request[2], responses[index].request[3]};
@@ -315,10 +411,14 @@
       logic [1:0] result;
       logic [15:0] data;
       logic [15:0] unknown = 0;
+      logic [1:0] cancel_choices = 2'b01;
 
       if (pending == 2 || (command == CMD_WRITE && address == ADDR_COMMIT && pending != settled_pending))
         problem = $sformatf("stimulus hazard: node %0d request to register %h meets the end of a commit", node, address);
-      result = registers.result(command, address, value, pending == 1, 0);
+      if (command == CMD_WRITE && address == ADDR_CANCEL)
+        cancel_choices = cancel_outcomes(at - RESULT_SETTLE * RING_PERIOD, at);
+      result = registers.result(command, address, value, pending == 1, 0,
+                                cancel_choices[1] && (!cancel_choices[0] || seen_result == RESULT_OK));
       data = registers.read_value(address, settled_pending == 1, 0, pixels.flags, pixels.frame_number);
       for (int b = 0; b < FLAG_COUNT; b++)
         if (address == ADDR_STATUS && pixels.flag_time[b] > at - 4 * RING_PERIOD - 4 * PIXEL_PERIOD)
@@ -359,6 +459,13 @@
           commit_at_frame = value[COMMIT_AT_FRAME];
           commit_target = int'(value[7:0]);
         end
+        else if (address == ADDR_CANCEL) begin
+          if (!raised)
+            problem = $sformatf("node %0d CANCEL carried out for a commit that was already applied", node);
+          raised = 0;
+          drop_time = at;
+          cancels_carried_out++;
+        end
         else
           registers.write(address, value, 0);
       end
@@ -387,7 +494,7 @@
       if (responder >= 0) begin
         int byte_index = int'(k - responses[responder].first);
         if (byte_index == 0)
-          resolve(responder, now - RING_PERIOD / 2);
+          resolve(responder, now - RING_PERIOD / 2, data[3:2]);
         expect_data = responses[responder].response[byte_index];
         mask = responses[responder].mask[byte_index];
         if (byte_index == 2)
@@ -421,6 +528,8 @@
   rmsc_config old_config;
   rmsc_config new_config;
   bit at_frame = 1;
+  int frame_total = FRAMES;
+  rmsc_config candidates[$];
   int errors = 0;
   bit finished = 0;
   bit started = 0;
@@ -479,6 +588,10 @@
                                        old_config, new_config);
         if (message != "")
           fail(message);
+        if (candidates.size() != 0) begin
+          nodes[0].match_candidates(cycle, m_axis_tvalid_0, m_axis_tuser_0, m_axis_tdata_0, candidates);
+          nodes[1].match_candidates(cycle, m_axis_tvalid_1, m_axis_tuser_1, m_axis_tdata_1, candidates);
+        end
       end
 
       // Inputs for the next edge
@@ -491,7 +604,7 @@
         frame = int'((cycle - stream_start) / FRAME_PERIOD);
         r = int'(offset / (WIDTH + 16));
         x = int'(offset % (WIDTH + 16));
-        valid = frame < FRAMES && r < HEIGHT && x < WIDTH;
+        valid = frame < frame_total && r < HEIGHT && x < WIDTH;
       end
       s_axis_tvalid = valid;
       s_axis_tuser = valid && x == 0 && r == 0;
@@ -619,6 +732,203 @@
       @(negedge clk_pix);
   endtask
 
+  // CANCEL on both nodes
+
+  localparam string RESULT_NAMES[4] = '{"OK", "REFUSED", "BAD_ACCESS", "BAD_COMMAND"};
+
+  // One register of both nodes, back to back
+  task automatic write_both(logic [7:0] address, logic [15:0] value, output logic [1:0] results[NODES]);
+    int ticket = requests_sent;
+    wait_responses();
+    for (int n = 0; n < NODES; n++)
+      ring_packet(n, CMD_WRITE, address, value);
+    wait_responses();
+    for (int n = 0; n < NODES; n++)
+      results[n] = response_result[ticket + n];
+  endtask
+
+  task automatic stage_both(logic [7:0] address, logic [15:0] value);
+    logic [1:0] results[NODES];
+    write_both(address, value, results);
+    foreach (results[n])
+      if (results[n] !== RESULT_OK)
+        fail($sformatf("node %0d staging write of register %h: result %0d", n, address, results[n]));
+  endtask
+
+  // Time of the clk_pix edge that transfers the TUSER of frame f
+  task automatic frame_start_time(int f, output realtime at);
+    wait_pixel_edge(frame_start(f) - 400);
+    at = $realtime + (frame_start(f) - 1 - pixel_edge) * PIXEL_PERIOD + PIXEL_PERIOD / 2;
+  endtask
+
+  // CANCELs to node 0 and node 1 in back-to-back packets. Node 0 settles its
+  // own at the last ring edge at least lead before time start, and node 1
+  // settles twelve ring edges later, once its packet has passed node 0.
+  task automatic cancel_both(realtime start, realtime lead, output logic [1:0] results[NODES]);
+    longint settle_edge = longint'($floor((start - lead - RING_PHASE) / RING_PERIOD)) + 1;
+    realtime settled[NODES];
+    realtime queue_time = RING_PHASE + RING_PERIOD / 2 + (settle_edge - 10) * RING_PERIOD + 1.0;
+    int ticket;
+
+    wait_responses();
+    if ($realtime > queue_time)
+      fail("stimulus timing: too late for the CANCELs");
+    else
+      #(queue_time - $realtime);
+    ticket = requests_sent;
+    ring_packet(0, CMD_WRITE, ADDR_CANCEL, 16'h0000);
+    ring_packet(1, CMD_WRITE, ADDR_CANCEL, 16'h0000);
+    wait_responses();
+    for (int n = 0; n < NODES; n++) begin
+      results[n] = response_result[ticket + n];
+      settled[n] = RING_PHASE + (settle_edge - 1 + 12 * n) * RING_PERIOD;
+    end
+    $display("pair cancel timing: node 0 settles its CANCEL %0.1f ns before the start of frame, node 1 decodes its own %0.1f ns and settles it %0.1f ns after it",
+             start - settled[0], settled[1] - RESULT_SETTLE * RING_PERIOD - start, settled[1] - start);
+  endtask
+
+  function automatic string configuration_list(int node);
+    string text = "";
+    string names = "0ABC";
+    for (int f = 0; f < nodes[node].frame_masks.size(); f++) begin
+      int c = nodes[node].port_configuration(f);
+      text = {text, (c >= 0) ? names.substr(c, c) : (c == -1) ? "x" : "?"};
+    end
+    return text;
+  endfunction
+
+  // First port frame on candidate c at or after frame from, -1 if none
+  function automatic int first_on(int node, int c, int from);
+    for (int f = from; f < nodes[node].frame_masks.size(); f++)
+      if (nodes[node].port_configuration(f) == c)
+        return f;
+    return -1;
+  endfunction
+
+  function automatic string first_text(int node, int c);
+    int f = first_on(node, c, 0);
+    return (f < 0) ? "none" : $sformatf("%0d", f);
+  endfunction
+
+  task automatic read_late(output bit late[NODES]);
+    logic [15:0] data;
+    for (int n = 0; n < NODES; n++) begin
+      request(n, CMD_READ, ADDR_STATUS, 16'h0000, RESULT_OK, data);
+      late[n] = data[FLAG_LATE];
+    end
+  endtask
+
+  // COMMIT with a target to both nodes, from the FRAME of node 0 read in frame f
+  task automatic commit_both_ahead(int f, int ahead, output int number, output logic [15:0] commit_value);
+    logic [1:0] results[NODES];
+    logic [15:0] data;
+    wait_pixel_edge(frame_start(f) + 50);
+    request(0, CMD_READ, ADDR_FRAME, 16'h0000, RESULT_OK, data);
+    number = int'(data);
+    commit_value = {7'd0, 1'b1, 8'(number + ahead)};
+    write_both(ADDR_COMMIT, commit_value, results);
+    if (results[0] !== RESULT_OK || results[1] !== RESULT_OK)
+      fail($sformatf("COMMIT for frame %0d: results %0d and %0d", number + ahead, results[0], results[1]));
+  endtask
+
+  // Three commits of both nodes, each met by CANCELs to both: three frames
+  // ahead, where both withdraw; two frames ahead with a start of frame
+  // between the two settling edges, where the pair splits; and the same split
+  // mended by a second COMMIT to the node whose CANCEL was carried out
+  task automatic run_cancel();
+    rmsc_config first = old_config.copy();
+    rmsc_config second = old_config.copy();
+    rmsc_config third;
+    logic [1:0] results[3][NODES];
+    realtime start;
+    logic [15:0] data;
+    logic [15:0] commit_value;
+    bit late[2][NODES];
+    int number[3];
+    int target[3];
+    int recommitted = -1;
+
+    first.curve[15] = 4;
+    second.curve[15] = 10;
+    third = second.copy();
+    third.enable = 0;
+    candidates = '{old_config, first, second, third};
+
+    // Three frames ahead, both CANCELs sent at once
+    wait_pixel_edge(frame_start(1) + 50);
+    stage_both(ADDR_CURVE + 8'd15, 16'(first.curve[15]));
+    commit_both_ahead(1, 3, number[0], commit_value);
+    target[0] = number[0] + 3;
+    write_both(ADDR_CANCEL, 16'h0000, results[0]);
+
+    // Two frames ahead, with frame number + 1 starting between the settling
+    // edges, before node 1 decodes its CANCEL
+    wait_pixel_edge(frame_start(5) + 50);
+    stage_both(ADDR_CURVE + 8'd15, 16'(second.curve[15]));
+    commit_both_ahead(6, 2, number[1], commit_value);
+    target[1] = number[1] + 2;
+    frame_start_time(number[1], start);
+    cancel_both(start, 50.0, results[1]);
+    wait_pixel_edge(frame_start(target[1] + 1) + 50);
+    read_late(late[0]);
+
+    // The same split with the start between node 1's decoding and settling
+    // edges, then COMMIT again to the node whose CANCEL was carried out
+    stage_both(ADDR_BLEND, {9'd0, 3'(third.shift), 3'd0, third.enable});
+    commit_both_ahead(target[1] + 2, 2, number[2], commit_value);
+    target[2] = number[2] + 2;
+    frame_start_time(number[2], start);
+    cancel_both(start, 150.0, results[2]);
+    for (int n = 0; n < NODES; n++)
+      if (results[2][n] === RESULT_OK && results[2][1 - n] === RESULT_REFUSED) begin
+        request(n, CMD_WRITE, ADDR_COMMIT, commit_value, RESULT_OK, data);
+        recommitted = n;
+      end
+
+    // Both settled
+    wait_pixel_edge(frame_start(CANCEL_FRAMES) + 200);
+    ring_cycles(10);
+    read_late(late[1]);
+    for (int n = 0; n < NODES; n++) begin
+      request(n, CMD_READ, ADDR_FRAME, 16'h0000, RESULT_OK, data);
+      if (int'(data) != CANCEL_FRAMES)
+        fail($sformatf("node %0d FRAME read %0d after %0d frames", n, data, CANCEL_FRAMES));
+    end
+
+    // What the output ports show
+    for (int n = 0; n < NODES; n++) begin
+      $display("node %0d: %0d output frames on configurations %s, commits applied at frames %p, CANCELs carried out %0d",
+               n, nodes[n].port_frames, configuration_list(n), nodes[n].applied_frames, nodes[n].cancels_carried_out);
+      if (nodes[n].port_frames != CANCEL_FRAMES)
+        fail($sformatf("node %0d: %0d output frames, expected %0d", n, nodes[n].port_frames, CANCEL_FRAMES));
+      for (int f = 0; f < nodes[n].frame_masks.size(); f++)
+        if (nodes[n].port_configuration(f) < 0)
+          fail($sformatf("node %0d: output frame %0d matches no single configuration", n, f));
+    end
+
+    $display("pair cancel 3 ahead: FRAME %0d, TARGET %0d, CANCEL %s and %s, first output frame on the withdrawn configuration %s and %s",
+             number[0], target[0], RESULT_NAMES[results[0][0]], RESULT_NAMES[results[0][1]], first_text(0, 1),
+             first_text(1, 1));
+    if (results[0][0] !== RESULT_OK || results[0][1] !== RESULT_OK || first_on(0, 1, 0) >= 0 || first_on(1, 1, 0) >= 0)
+      fail("three frames ahead both nodes must withdraw");
+
+    $display("pair cancel split: FRAME %0d, TARGET %0d, CANCEL %s and %s, first output frame on the new configuration %s and %s, LATE %0d and %0d",
+             number[1], target[1], RESULT_NAMES[results[1][0]], RESULT_NAMES[results[1][1]], first_text(0, 2),
+             first_text(1, 2), late[0][0], late[0][1]);
+    if (results[1][0] !== RESULT_OK || results[1][1] !== RESULT_REFUSED)
+      fail("the CANCELs around a start of frame did not split as OK and REFUSED");
+    if (first_on(0, 2, 0) >= 0 || first_on(1, 2, 0) != target[1] || first_on(1, 0, target[1]) >= 0 || late[0][0] || late[0][1])
+      fail($sformatf("the split pair must have node 1 alone switch at frame %0d and no LATE flag", target[1]));
+
+    $display("pair cancel recovery: FRAME %0d, TARGET %0d, CANCEL %s and %s, COMMIT again to node %0d, first output frame on the new configuration %s and %s, LATE %0d and %0d",
+             number[2], target[2], RESULT_NAMES[results[2][0]], RESULT_NAMES[results[2][1]], recommitted,
+             first_text(0, 3), first_text(1, 3), late[1][0], late[1][1]);
+    if (results[2][0] !== RESULT_OK || results[2][1] !== RESULT_REFUSED)
+      fail("the CANCELs around a start of frame did not split as OK and REFUSED");
+    if (first_on(0, 3, 0) != target[2] || first_on(1, 3, 0) != target[2] || late[1][0] || late[1][1])
+      fail($sformatf("after the second COMMIT both nodes must switch at frame %0d with no LATE flag", target[2]));
+  endtask
+
   initial begin
     logic [15:0] data;
     logic [15:0] commit_value;
@@ -627,6 +937,8 @@
 
     if ($test$plusargs("at_frame_low"))
       at_frame = 0;
+    if ($test$plusargs("cancel"))
+      frame_total = CANCEL_FRAMES;
     tables = new(DIRECTIONS);
     end_parser = new();
     foreach (nodes[n])
@@ -649,6 +961,10 @@
       request(n, CMD_WRITE, ADDR_COMMIT, 16'h0000, RESULT_OK, data);
     ring_cycles(4);
     stream_start = pixel_edge + 100;
+    if ($test$plusargs("cancel")) begin
+      run_cancel();
+      finish_run();
+    end
 
     // Firmware reads FRAME in frame 1, then stages the new curve on both nodes
     wait_pixel_edge(frame_start(1) + 50);
