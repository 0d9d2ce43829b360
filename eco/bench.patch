diff --git a/tb/fusion_engine_tb.sv b/tb/fusion_engine_tb.sv
--- a/tb/fusion_engine_tb.sv
+++ b/tb/fusion_engine_tb.sv
@@ -8,6 +8,7 @@
   localparam int GUARD_CLOSED = 0;
   localparam int GUARD_OPEN = 1;
   localparam int GUARD_MIXED = 2;
+  localparam int REVISION = 1;
   localparam int FULL_RATE_ROWS = 12;
   localparam int FULL_RATE_FIRST_ROW = 4;
 
@@ -184,6 +185,7 @@
   bit_track track_miss;
   bit_track track_overlap;
   bit_track track_build;
+  bit_track track_saturation;
   real pixel_fall_time;
   real pixel_rise_time;
   int pixel_resets;
@@ -547,6 +549,8 @@
         entry.cycle = sampled;
         entry.lane = lane;
         entry.joint = expected_joint[LANES * group + lane];
+        if (model.saturates(lane, entry.joint))
+          track_saturation.change($realtime - cycles(16), $realtime + cycles(4), 1);
         model.count(lane, entry.joint);
         count_log.push_back(entry);
       end
@@ -583,6 +587,7 @@
       track_miss.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
       track_overlap.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
       track_build.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
+      track_saturation.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
     end
   end
 
@@ -729,7 +734,7 @@
     ahb.read(ADDR_STATUS, data, error);
     if (error)
       fail("STATUS read got ERROR");
-    if ((data & ~32'h30F) != 0)
+    if ((data & ~model.status_bits()) != 0)
       fail($sformatf("STATUS reserved bits set: %h", data));
     check_bit("ACCUMULATING", track_accumulating, t0, $realtime, data[STATUS_ACCUMULATING]);
     check_bit("PENDING", track_pending, t0, $realtime, data[STATUS_PENDING]);
@@ -737,6 +742,7 @@
     check_bit("FRAME_ACTIVE", track_active, t0, $realtime, data[STATUS_FRAME_ACTIVE]);
     check_bit("WINDOW_MISS", track_miss, t0, $realtime, data[STATUS_WINDOW_MISS]);
     check_bit("BUILD_OVERLAP", track_overlap, t0, $realtime, data[STATUS_BUILD_OVERLAP]);
+    check_bit("SATURATION", track_saturation, t0, $realtime, data[STATUS_SATURATION]);
   endtask
 
   task automatic check_control();
@@ -771,6 +777,10 @@
       model_overlap = 0;
       track_overlap.change(t0, $realtime, 0);
     end
+    if (bits[STATUS_SATURATION]) begin
+      model.saturation = 0;
+      track_saturation.change(t0, $realtime, 0);
+    end
   endtask
 
   // guarded memories
@@ -1528,7 +1538,7 @@
     check_some_hist(8);
 
     // a FLOOR write during a build gives each bin the old or the new floor
-    other = new();
+    other = new(REVISION);
     other.hist = model.hist;
     other.floor_level = model.floor_level;
     control_write(32'h2);
@@ -2031,7 +2041,7 @@
     check_some_hist(16);
 
     // in the middle of a build with CLEAR, every class and count is old or new
-    old_model = new();
+    old_model = new(REVISION);
     old_model.hist = model.hist;
     old_model.class_table = model.class_table;
     control_write(32'h6);
@@ -2471,6 +2481,211 @@
     check_all_tables();
   endtask
 
+  // saturating counts
+
+  function automatic void set_joint(frame_data frame, int row, int group, int lane, int joint);
+    frame.a_pixels[(row * frame.a_width + group) * LANES + lane] = random.value_in_bin(joint / 32);
+    frame.b_samples[(row * frame.b_width + group) * LANES + lane] = random.value_in_bin(joint % 32);
+  endfunction
+
+  // a frame whose every pixel falls into one joint bin, at ratio 1 with identity taps
+  function automatic frame_data joint_frame(int joint);
+    frame_data frame;
+    frame = new_frame(3);
+    for (int row = 0; row < frame.a_height; row++)
+      for (int group = 0; group < frame.a_width; group++)
+        for (int lane = 0; lane < LANES; lane++)
+          set_joint(frame, row, group, lane, joint);
+    return frame;
+  endfunction
+
+  task automatic expect_saturation(bit value);
+    int unsigned status;
+    if (model.saturation != value)
+      fail($sformatf("bench: the model's SATURATION is %0d, expected %0d", model.saturation, value));
+    check_status(status);
+    if (status[STATUS_SATURATION] !== value)
+      fail($sformatf("SATURATION is %0d, expected %0d", status[STATUS_SATURATION], value));
+  endtask
+
+  task automatic check_words(int words[]);
+    bit error;
+    for (int lane = 0; lane < LANES; lane++)
+      foreach (words[i]) begin
+        hist_read(lane, words[i], 1, error);
+        if (error)
+          fail($sformatf("HIST[%0d][%0d] read got ERROR", lane, words[i]));
+      end
+  endtask
+
+  task automatic test_saturation();
+    frame_data frames[$];
+    frame_data frame;
+    int held[4];
+    int held_words[];
+    int near_words[];
+    int filler_words[];
+    int full_words[];
+    int filler;
+    int near_full;
+    int ids[$];
+    int first;
+    int second;
+    int unsigned low;
+    int unsigned high;
+    bit error;
+
+    // held[d - 1] is hit d cycles apart, its partner bin in the same word in between
+    held = '{650, 683, 716, 749};
+    held_words = '{325, 341, 358, 374};
+    near_full = 162;
+    near_words = '{81, 82, 83, 84, 85, 86, 87, 88};
+    filler = 100;
+    filler_words = '{50};
+    full_words = '{400};
+
+    configure(16, 4, 'h10000, 'h10000, 0, 0, 0, 0, 48, 6);
+    init_memories();
+    expect_saturation(0);
+
+    // counts one below all ones, and one zero bit at each place in the bins near_full + i
+    for (int lane = 0; lane < LANES; lane++) begin
+      hist_write(lane, held_words[0], 32'h1234_FFFE, error);
+      hist_write(lane, held_words[1], 32'hFFFE_FFF0, error);
+      hist_write(lane, held_words[2], 32'h7FF8_FFFE, error);
+      hist_write(lane, held_words[3], 32'hFFFE_0000, error);
+      for (int i = 0; i < 16; i += 2) begin
+        low = 'hFFFF ^ (1 << i);
+        high = 'hFFFF ^ (1 << (i + 1));
+        hist_write(lane, near_words[i / 2], (high << 16) | low, error);
+      end
+    end
+    control_write(32'h1);
+
+    // one hit on each: bin near_full reaches 0xFFFF, which sets nothing
+    frame = joint_frame(filler);
+    for (int group = 0; group < 16; group++)
+      for (int lane = 0; lane < LANES; lane++)
+        set_joint(frame, 1, group, lane, near_full + group);
+    frames.push_back(frame);
+    run_and_wait(frames, 4, 4);
+    check_words(near_words);
+    expect_saturation(0);
+
+    // row d - 1 hits held[d - 1] every d cycles in every lane, from 0xFFFE
+    frame = joint_frame(filler);
+    for (int row = 0; row < 4; row++)
+      for (int group = 0; group < 16; group++)
+        for (int lane = 0; lane < LANES; lane++)
+          set_joint(frame, row, group, lane, (group % (row + 1) == 0) ? held[row] : held[row] ^ 1);
+    frames.delete();
+    frames.push_back(frame);
+    run_and_wait(frames, 4, 4);
+    check_words(held_words);
+    expect_saturation(1);
+
+    // W1C on bit 10 alone
+    clear_sticky(32'h0);
+    expect_saturation(1);
+    clear_sticky(32'h300);
+    expect_saturation(1);
+    clear_sticky(32'hFFFF_FBFF);
+    expect_saturation(1);
+    clear_sticky(32'h400);
+    expect_saturation(0);
+
+    // A frame that is not counted sets nothing, though the read port of every histogram still shows
+    // all ones in both halves from an AHB read.
+    for (int lane = 0; lane < LANES; lane++) begin
+      hist_write(lane, full_words[0], 32'hFFFF_FFFF, error);
+      hist_read(lane, full_words[0], 1, error);
+    end
+    control_write(32'h0);
+    frame = joint_frame(2 * full_words[0]);
+    for (int group = 0; group < 16; group += 2)
+      for (int lane = 0; lane < LANES; lane++)
+        set_joint(frame, 2, group, lane, held[lane]);
+    frames.delete();
+    frames.push_back(frame);
+    run_and_wait(frames, 4, 4);
+    expect_saturation(0);
+    check_words(full_words);
+    control_write(32'h1);
+
+    // one lane hits a held bin once, the others count the filler
+    for (int lane = 0; lane < LANES; lane++) begin
+      frame = joint_frame(filler);
+      set_joint(frame, random.range(0, 3), random.range(0, 15), lane, held[random.range(0, 3)]);
+      frames.delete();
+      frames.push_back(frame);
+      run_and_wait(frames, 4, 4);
+      $display("%t lane %0d alone saturates", $realtime, lane);
+      expect_saturation(1);
+      clear_sticky(32'h400);
+      expect_saturation(0);
+    end
+    check_words(held_words);
+    check_words(filler_words);
+
+    // a fabric reset alone keeps the bit, read in the first cycle after it ends
+    frame = joint_frame(filler);
+    set_joint(frame, 0, 0, 1, held[0]);
+    frames.delete();
+    frames.push_back(frame);
+    run_frames(frames, 4, 4);
+    wait_output_row(frame, 2, 3);
+    first = ahb.queue_transfer(2'b10, ADDR_STATUS, 0, 2, 0);
+    second = ahb.queue_transfer(2'b10, ADDR_STATUS, 0, 2, 0);
+    fabric_reset_after(first);
+    ahb.wait_done(second);
+    if (!ahb.transfers[first].error)
+      fail("STATUS read waiting at the fabric reset got OKAY");
+    if (ahb.transfers[second].error || !ahb.transfers[second].rdata[STATUS_SATURATION])
+      fail($sformatf("STATUS read in the first cycle after the fabric reset: error %0d data %h",
+                     ahb.transfers[second].error, ahb.transfers[second].rdata));
+    if (ahb.transfers[second].t_accept != ahb.transfers[first].t_done)
+      fail("STATUS read after the fabric reset not accepted in the release cycle");
+    wait_output_done(frame);
+    wait_idle();
+    expect_saturation(1);
+
+    // a pixel reset alone clears it in a frame that hits a held bin in every cycle, read from the first cycle
+    // after release on
+    frame = joint_frame(held[0]);
+    frames.delete();
+    frames.push_back(frame);
+    run_frames(frames, 4, 4);
+    wait_output_row(frame, 1, 6);
+    expect_saturation(1);
+    fork
+      pulse_pixel_reset(24);
+    join_none
+    wait (pix_rst_n == 0);
+    wait_fab(4);
+    ids.push_back(ahb.queue_transfer(2'b10, ADDR_STATUS, 0, 2, 0));
+    wait (pix_rst_n == 1);
+    for (int i = 0; i < 10; i++)
+      ids.push_back(ahb.queue_transfer(2'b10, ADDR_STATUS, 0, 2, 0));
+    ahb.wait_done(ids[ids.size() - 1]);
+    check_reset_transfer(ids[0], "STATUS read in reset", 1, 0);
+    for (int i = 1; i < ids.size(); i++)
+      check_reset_transfer(ids[i], $sformatf("STATUS read %0d after release", i), 1, 0);
+    wait_fab(8);
+    expect_saturation(0);
+    check_hist_after_reset();
+
+    // counting again after the reset
+    configure(16, 4, 'h10000, 'h10000, 0, 0, 0, 0, 48, 6);
+    control_write(32'h1);
+    frame = joint_frame(filler);
+    set_joint(frame, 3, 15, 2, held[3]);
+    frames.delete();
+    frames.push_back(frame);
+    run_and_wait(frames, 4, 4);
+    expect_saturation(1);
+    check_words(held_words);
+  endtask
+
   // run
 
   initial begin
@@ -2526,6 +2741,7 @@
     track_miss = new();
     track_overlap = new();
     track_build = new();
+    track_saturation = new();
     foreach (uncertain[lane, bin])
       uncertain[lane][bin] = 0;
     if (!$value$plusargs("test=%s", test_name))
@@ -2533,7 +2749,7 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random = new(seed);
-    model = new();
+    model = new(REVISION);
     period_length = 80;
     length_jitter = 6;
     de_offset = 8;
@@ -2577,10 +2793,14 @@
       "ratio15": test_ratio('hAAAA, 3, 0, 0);
       "ratio2": test_ratio('h8000, 2, 1, 1000);
       "ratio12": test_ratio('hD555, 3, 0, 0);
-      "b_late": test_late();
+      "b_late": begin
+        test_late();
+        test_early();
+      end
       "b_early": test_early();
       "own_line_late": test_own_line(6, 15);
       "own_line_early": test_own_line(15, 6);
+      "saturation": test_saturation();
       "histogram": test_histogram();
       "build": begin
         test_build();
