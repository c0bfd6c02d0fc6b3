A testbench task on STATUS at a start of frame that applies a commit, run at the end of
the protocol run after a pixel reset, and alone as +test=status_clear. Events of the
cycle before the start (a stray transfer while idle or ending, an early end) must be
cleared with it, and FRAME_END and TLAST of the start's own cycle must stay set.

diff -ruN a/tb/rmsc_tb.sv b/tb/rmsc_tb.sv
--- a/tb/rmsc_tb.sv	2026-12-22 02:36:54.250362012 +0000
+++ b/tb/rmsc_tb.sv	2026-12-22 02:36:54.262415942 +0000
@@ -3143,6 +3143,119 @@
     expect_status(6'b01_0000);
   endtask
 
+  // STATUS read 60 cycles after the start that brings the frames started to
+  // count. That frame must still run when the read returns, because a frame
+  // that has ended shows FRAME_END whatever its start did.
+  task automatic expect_status_in_frame(string what, logic [FLAG_COUNT-1:0] expected, int count);
+    logic [1:0] result;
+    logic [15:0] data;
+
+    wait_frames(count);
+    pixel_cycles(60);
+    read_register(ADDR_STATUS, result, data);
+    $display("status clear, %s: result %0d, STATUS %h, expected %h", what, result, data, {10'd0, expected});
+    if (result !== RESULT_OK || data !== {10'd0, expected})
+      fail($sformatf("%s: STATUS read result %0d data %h, expected OK %h", what, result, data, {10'd0, expected}));
+    if (input_model.frames_started != count || input_model.state == rmsc_input_model::IDLE)
+      fail($sformatf("%s: the frame ended before the STATUS read returned", what));
+  endtask
+
+  task automatic run_status_clear();
+    rmsc_config narrow = make_config(16, 8, 1, 3);
+    rmsc_config changed = make_config(16, 8, 1, 1);
+    rmsc_config wide = make_config(64, 8, 1, 2);
+    image_source image = new(IMAGE_RANDOM, 201, 64);
+    int period = 16 + MIN_HBLANK;
+    int number;
+    int started;
+    int applied;
+
+    steep_curve(changed);
+    idle_noise = 1;
+
+    // Stray transfer one cycle before a start that applies a commit with AT_FRAME low
+    configure(narrow);
+    ring_cycles(8);
+    expect_status(6'b00_0000);
+    started = input_model.frames_started;
+    pixel_push(1, 0, 0, 11);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    expect_status_in_frame("stray transfer one cycle before the start", 6'b00_0000, started + 1);
+    pixel_wait_idle();
+
+    // Two cycles before
+    configure(changed);
+    started = input_model.frames_started;
+    pixel_push(1, 0, 0, 12);
+    pixel_idle(1);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    expect_status_in_frame("stray transfer two cycles before the start", 6'b00_0000, started + 1);
+    pixel_wait_idle();
+
+    // An early end 31 cycles after row 0, and a start one cycle later that
+    // applies a commit with AT_FRAME for it
+    configure(wide);
+    push_frame(image, 64, 8, MIN_HBLANK);
+    pixel_wait_idle();
+    read_frame(number);
+    stage(narrow);
+    applied = commits_applied;
+    commit_at(number + 1);
+    started = input_model.frames_started;
+    push_row(image, 0, 64, 1);
+    pixel_idle(FRAME_END_DELAY - 2);
+    pixel_push(1, 1, 0, image.value(0, 1));
+    push_frame(image, 16, 8, MIN_HBLANK);
+    expect_status_in_frame("early end one cycle before the start", 6'b00_0000, started + 2);
+    pixel_wait_idle();
+    expect_applied("commit at the start after an early end", applied, 1, number + 1, 0);
+
+    // Stray transfer in the cycle before the frame end, and a start in the end cycle
+    read_frame(number);
+    stage(changed);
+    applied = commits_applied;
+    commit_at(number + 1);
+    started = input_model.frames_started;
+    push_frame(image, 16, 8, MIN_HBLANK);
+    pixel_idle(FLUSH_ROWS * period + FRAME_END_DELAY - 2);
+    pixel_push(1, 0, 0, 13);
+    push_frame(image, 16, 8, MIN_HBLANK);
+    expect_status_in_frame("stray transfer one cycle before a start in the end cycle", 6'b01_0000, started + 2);
+    pixel_wait_idle();
+    expect_applied("commit at a start in the end cycle after a stray transfer", applied, 1, number + 1, 0);
+
+    // FRAME_END set in the end cycle survives a start in that cycle, and a
+    // start one cycle later clears it
+    for (int delay = 0; delay < 2; delay++) begin
+      read_frame(number);
+      stage(other_config(narrow, changed));
+      applied = commits_applied;
+      commit_at(number + 1);
+      started = input_model.frames_started;
+      push_frame(image, 16, 8, MIN_HBLANK);
+      push_min_vblank(16, MIN_HBLANK);
+      pixel_idle(delay);
+      push_frame(image, 16, 8, MIN_HBLANK);
+      expect_status_in_frame($sformatf("start %0d cycles after the frame end", delay), delay ? 6'b00_0000 : 6'b01_0000,
+                             started + 2);
+      pixel_wait_idle();
+      expect_applied($sformatf("commit at a start %0d cycles after the frame end", delay), applied, 1, number + 1, 0);
+    end
+
+    // TLAST on the TUSER transfer that applies a commit
+    configure(other_config(narrow, changed));
+    started = input_model.frames_started;
+    for (int r = 0; r < 8; r++) begin
+      for (int x = 0; x < 16; x++)
+        pixel_push(1, r == 0 && x == 0, x == 15 || (r == 0 && x == 0), image.value(x, r));
+      if (r < 7)
+        pixel_idle(MIN_HBLANK);
+    end
+    expect_status_in_frame("TLAST on the applying start", 6'b00_0001, started + 1);
+    pixel_wait_idle();
+    expect_status(6'b01_0001);
+  endtask
+
   // A pixel reset in blanking between two sequences of one run. We wait for
   // the ring's pixel-reset flag to fall, so the next sequence starts at frame 0
   // with COMMIT accepted, as after power-up.
@@ -3218,6 +3331,8 @@
       "protocol": begin
         run_protocol();
         run_cancel_race();
+        reset_between_sequences();
+        run_status_clear();
       end
       "random": run_random();
       "cancel_reset_sweep": run_cancel_reset_sweep();
@@ -3227,6 +3342,7 @@
         run_frame_wrap();
         run_cancel();
       end
+      "status_clear": run_status_clear();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     pixel_cycles(40);
