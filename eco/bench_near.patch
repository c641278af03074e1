--- a/designs/occ_tile.json
+++ b/designs/occ_tile.json
@@ -32,7 +32,8 @@
       "+test=edges +seed=5",
       "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
       "+test=triangles +seed=7",
-      "+test=empty +seed=8"
+      "+test=empty +seed=8",
+      "+test=near +seed=9"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/occ_ref_model.sv
+++ b/tb/occ_ref_model.sv
@@ -29,6 +29,12 @@
     return !slot[30] && !slot[31];
   endfunction
 
+  // A depth below 256 (1 m) is a raindrop or dirt on the windscreen, and
+  // from release 1.4 such a sample writes no pixel
+  function automatic logic slot_near(slot_t slot);
+    return int'(slot[15:0]) < 256;
+  endfunction
+
   function automatic slot_t make_slot(logic valid, logic last, int x, int y, int depth);
     slot_t slot;
     slot[15:0]  = 16'(depth);
@@ -83,7 +89,7 @@
     int column;
     int row;
 
-    if (!slot_valid(slot))
+    if (!slot_valid(slot) || slot_near(slot))
       return bin;
 
     column = footprint_origin(int'(slot[22:16]));
--- a/tb/occ_tb_pkg.sv
+++ b/tb/occ_tb_pkg.sv
@@ -92,6 +92,60 @@
   endclass
 
   // ---------------------------------------------------------------------------
+  // Checks
+  // ---------------------------------------------------------------------------
+  // The first pixel of a mask beat that differs from the model's
+  function automatic string beat_difference(logic [127:0] data, logic [127:0] expected, int beat);
+    for (int p = 0; p < 16; p++)
+      if (data[8 * p +: 8] !== expected[8 * p +: 8])
+        return $sformatf("pixel (%0d, %0d) got %0d expected %0d", (16 * beat + p) % 8, (16 * beat + p) / 8,
+                         data[8 * p +: 8], expected[8 * p +: 8]);
+    return "no pixel differs";
+  endfunction
+
+  // Samples by depth, counted as a bench hands them to the design
+  class occ_depth_count;
+    int near_samples;
+    int near_closing;
+    int measured_samples;
+    int at_255;
+    int at_256;
+
+    function new();
+      near_samples     = 0;
+      near_closing     = 0;
+      measured_samples = 0;
+      at_255           = 0;
+      at_256           = 0;
+    endfunction
+
+    function void add(slot_t slot);
+      if (!slot_valid(slot))
+        return;
+      if (slot_near(slot)) begin
+        near_samples++;
+        if (slot_last(slot))
+          near_closing++;
+      end else if (slot[15:0] != 16'hFFFF) begin
+        measured_samples++;
+      end
+      if (slot[15:0] == 16'd255)
+        at_255++;
+      if (slot[15:0] == 16'd256)
+        at_256++;
+    endfunction
+
+    function bit complete();
+      return near_samples > 0 && near_closing > 0 && measured_samples > 0 && at_255 > 0 && at_256 > 0;
+    endfunction
+
+    function string summary();
+      return $sformatf("%0d near samples (%0d closing a bin), %0d measured, %0d of depth 255, %0d of depth 256",
+                       near_samples, near_closing, measured_samples, at_255, at_256);
+    endfunction
+  endclass
+
+  // ---------------------------------------------------------------------------
   // Sample positions
   // ---------------------------------------------------------------------------
   typedef enum int {
@@ -104,6 +158,18 @@
     return rng.pick('{0, 7, 8, 120, 127});
   endfunction
 
+  // An idle slot of all zeros reads as a near sample, which writes nothing
+  // whether taken or not. Idle slots carry a measured depth instead, 256 or
+  // 257, so that a tile that took one as a sample would show.
+  function automatic slot_t idle_slot(int index);
+    return make_slot(1'b0, 1'b0, (index * 37) % 128, (index * 59) % 128, 256 + index % 2);
+  endfunction
+
+  // A near depth, at the ends of 0 to 255 for a third of the draws
+  function automatic int near_sample_depth(occ_random rng);
+    return rng.chance(30) ? rng.pick('{0, 1, 254, 255}) : rng.range(0, 255);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Triangles
   // ---------------------------------------------------------------------------
@@ -303,10 +369,11 @@
   // Bins
   // ---------------------------------------------------------------------------
   // The closing slot either carries the last sample or stands alone. Idle
-  // slots may fall anywhere between the first and the closing slot.
+  // slots may fall anywhere between the first and the closing slot. Of the
+  // samples, near_percent are near ones.
   function automatic occ_bin make_bin(occ_random rng, int samples, int triangles,
                                       placement_e placement, int idle_percent,
-                                      int extreme_percent);
+                                      int extreme_percent, int near_percent = 0);
     occ_bin bin;
     int     base_depth;
     int     spread;
@@ -326,7 +393,7 @@
     for (int s = 0; s < samples; s++) begin
       if (s > 0 && idle_percent > 0) begin
         while (rng.chance(idle_percent))
-          bin.slots.push_back('0);
+          bin.slots.push_back(idle_slot(bin.slots.size()));
       end
 
       case (placement)
@@ -341,8 +408,12 @@
         end
       endcase
 
-      if (rng.chance(3))
-        depth = rng.pick('{0, 1, 16'hFFFE, 16'hFFFF});
+      // Edge depths 0 and 1 are near from release 1.4, and 256 and 257 are
+      // the nearest that still write
+      if (near_percent > 0 && rng.chance(near_percent))
+        depth = near_sample_depth(rng);
+      else if (rng.chance(3))
+        depth = rng.pick('{0, 1, 256, 257, 16'hFFFE, 16'hFFFF});
       else
         depth = base_depth + rng.range(0, spread);
       if (depth > 16'hFFFF)
@@ -354,7 +425,7 @@
     if (close_alone) begin
       if (samples > 0 && idle_percent > 0) begin
         while (rng.chance(idle_percent))
-          bin.slots.push_back('0);
+          bin.slots.push_back(idle_slot(bin.slots.size()));
       end
       bin.slots.push_back(make_slot(1'b0, 1'b1, rng.range(0, 127), rng.range(0, 127), rng.range(0, 65535)));
     end
@@ -386,9 +457,11 @@
     bin     = new();
     samples = rng.range(10, 60);
     for (int s = 0; s < samples; s++) begin
+      // Depths below 256 write nothing, so the draw is clamped to 256 and 257
+      // in turn, the nearest depths that write
       depth = near_depth + rng.range(-600, 600);
-      if (depth < 0)
-        depth = 0;
+      if (depth < 256)
+        depth = 256 + s % 2;
       if (depth > 16'hFFFE)
         depth = 16'hFFFE;
       bin.slots.push_back(make_slot(1'b1, s == samples - 1, rng.range(0, 127), rng.range(0, 127), depth));
@@ -517,8 +590,9 @@
         bin.expect_pixel(7, 7, empty_visibility);
       end
       4: begin
-        // The closing slot carries depth 0, which must not be splatted
-        bin.slots.push_back(make_slot(1'b0, 1'b1, 60, 60, 0));
+        // The closing slot carries depth 256, which must not be splatted.
+        // Depth 0 would write nothing from release 1.4 even if it were.
+        bin.slots.push_back(make_slot(1'b0, 1'b1, 60, 60, 256));
         bin.triangles.push_back(column_band_triangle(0, 3, NEAR_Z0, 0, 0, 1, 1'b0));
         bin.triangles.push_back(column_band_triangle(4, 7, FAR_Z0, FAR_STEP, FAR_STEP, 255, 1'b1));
         for (int p = 0; p < 64; p++)
@@ -563,6 +637,138 @@
       end
     endcase
 
+    bin.finish();
+    return bin;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Near samples
+  // ---------------------------------------------------------------------------
+  // A sample at (8 + 32a, 8 + 32b) covers block (a, b), the pixels 2a and
+  // 2a + 1 of rows 2b and 2b + 1. Under a plane at 0 m with slope 1 a
+  // measured pixel reads its depth in whole metres and an empty one 255.
+  localparam int NEAR_PIXEL_BINS = 6;
+
+  function automatic slot_t block_slot(bit last, int a, int b, int depth);
+    return make_slot(1'b1, last, 8 + 32 * a, 8 + 32 * b, depth);
+  endfunction
+
+  function automatic void expect_block(occ_bin bin, int a, int b, int value);
+    bin.expect_pixel(2 * a, 2 * b, value);
+    bin.expect_pixel(2 * a + 1, 2 * b + 1, value);
+  endfunction
+
+  // Near samples over and under measured ones, depths 255 against 256 and
+  // each bit of the upper byte alone, near samples alone in a bin under
+  // slopes 0 and above 0, and near samples that close their bin
+  function automatic occ_bin near_pixel_bin(int index);
+    occ_bin bin;
+    int     slope;
+
+    bin = new();
+    case (index % NEAR_PIXEL_BINS)
+      0: begin
+        // Slot order: a near sample neither writes nor blocks a later one
+        bin.slots.push_back(block_slot(1'b0, 0, 0, 100 * 256));
+        bin.slots.push_back(block_slot(1'b0, 0, 0, 16'h0000));
+        bin.slots.push_back(block_slot(1'b0, 1, 0, 200 * 256));
+        bin.slots.push_back(block_slot(1'b0, 1, 0, 16'h00FF));
+        bin.slots.push_back(block_slot(1'b0, 2, 0, 16'h0080));
+        bin.slots.push_back(block_slot(1'b0, 2, 0, 150 * 256));
+        bin.slots.push_back(block_slot(1'b0, 3, 0, 120 * 256));
+        bin.slots.push_back(block_slot(1'b0, 3, 0, 16'h0001));
+        bin.slots.push_back(block_slot(1'b0, 3, 0, 60 * 256));
+        bin.slots.push_back(block_slot(1'b0, 0, 1, 16'h0000));
+        bin.slots.push_back(block_slot(1'b0, 1, 1, 16'h00FF));
+        bin.slots.push_back(block_slot(1'b0, 1, 1, 16'hFFFF));
+        bin.slots.push_back(block_slot(1'b0, 2, 1, 255));
+        bin.slots.push_back(block_slot(1'b0, 2, 1, 256));
+        bin.slots.push_back(block_slot(1'b0, 3, 1, 256));
+        bin.slots.push_back(block_slot(1'b0, 3, 1, 255));
+        bin.slots.push_back(block_slot(1'b1, 1, 3, 16'h0042));
+        bin.samples = 17;
+        bin.triangles.push_back(row_band_triangle(0, 7, 0, 0, 0, 1, 1'b1));
+
+        expect_block(bin, 0, 0, 100);
+        expect_block(bin, 1, 0, 200);
+        expect_block(bin, 2, 0, 150);
+        expect_block(bin, 3, 0, 60);
+        expect_block(bin, 0, 1, 255);
+        expect_block(bin, 1, 1, 255);
+        expect_block(bin, 2, 1, 1);
+        expect_block(bin, 3, 1, 1);
+        expect_block(bin, 1, 3, 255);
+        expect_block(bin, 2, 2, 255);
+      end
+      1: begin
+        // Depth 255 writes nothing and 256 writes, as does each bit of the
+        // upper byte alone
+        bin.slots.push_back(block_slot(1'b0, 0, 0, 255));
+        bin.slots.push_back(block_slot(1'b0, 1, 0, 256));
+        bin.slots.push_back(block_slot(1'b0, 2, 0, 257));
+        bin.slots.push_back(block_slot(1'b0, 3, 0, 16'h01FF));
+        for (int k = 9; k < 16; k++)
+          bin.slots.push_back(block_slot(1'b0, (k - 5) % 4, (k - 5) / 4, 1 << k));
+        bin.slots.push_back(block_slot(1'b0, 3, 2, 16'h0001));
+        bin.slots.push_back(block_slot(1'b0, 0, 3, 16'h00FE));
+        bin.slots.push_back(block_slot(1'b1, 3, 3, 256));
+        bin.samples = 14;
+        bin.triangles.push_back(row_band_triangle(0, 7, 0, 0, 0, 1, 1'b1));
+
+        expect_block(bin, 0, 0, 255);
+        expect_block(bin, 1, 0, 1);
+        expect_block(bin, 2, 0, 1);
+        expect_block(bin, 3, 0, 1);
+        for (int k = 9; k < 16; k++)
+          expect_block(bin, (k - 5) % 4, (k - 5) / 4, 1 << (k - 8));
+        expect_block(bin, 3, 2, 255);
+        expect_block(bin, 0, 3, 255);
+        expect_block(bin, 1, 3, 255);
+        expect_block(bin, 3, 3, 1);
+      end
+      2, 3: begin
+        // Near samples alone on rows 0, 1, 4 and 5, under slope 0 on columns
+        // 0 to 5 and a slope above 0 on columns 4 to 7
+        slope = (index % NEAR_PIXEL_BINS == 2) ? 1 : 255;
+        for (int a = 0; a < 4; a++) begin
+          bin.slots.push_back(block_slot(1'b0, a, 0, 16'h0000 + 85 * a));
+          bin.slots.push_back(block_slot(a == 3, a, 2, 16'h00FF - 85 * a));
+        end
+        bin.samples = 8;
+        bin.triangles.push_back(column_band_triangle(0, 3, NEAR_Z0, 0, 0, 0, 1'b0));
+        bin.triangles.push_back(column_band_triangle(2, 5, MIDDLE_Z0, 0, 0, 0, 1'b0));
+        bin.triangles.push_back(column_band_triangle(4, 7, NEAR_Z0, 0, 0, slope, 1'b1));
+
+        for (int b = 0; b < 4; b++) begin
+          expect_block(bin, 0, b, 0);
+          expect_block(bin, 1, b, 0);
+          expect_block(bin, 2, b, 255);
+          expect_block(bin, 3, b, 255);
+        end
+      end
+      4: begin
+        // One near sample that opens and closes its bin
+        bin.slots.push_back(make_slot(1'b1, 1'b1, 60, 60, 16'h0080));
+        bin.samples = 1;
+        bin.triangles.push_back(row_band_triangle(0, 7, MIDDLE_Z0, 0, 0, 2, 1'b1));
+        for (int p = 0; p < 64; p++)
+          bin.expect_pixel(p % 8, p / 8, 255);
+      end
+      default: begin
+        // Measured samples, then a near sample over one of them closes the bin
+        bin.slots.push_back(block_slot(1'b0, 0, 0, 30 * 256));
+        bin.slots.push_back(block_slot(1'b0, 1, 0, 250 * 256));
+        bin.slots.push_back(block_slot(1'b1, 0, 0, 16'h00FF));
+        bin.samples = 3;
+        bin.triangles.push_back(row_band_triangle(0, 7, 0, 0, 0, 1, 1'b1));
+
+        expect_block(bin, 0, 0, 30);
+        expect_block(bin, 1, 0, 250);
+        expect_block(bin, 2, 0, 255);
+        expect_block(bin, 0, 1, 255);
+      end
+    endcase
+
     bin.finish();
     return bin;
   endfunction
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -132,7 +132,7 @@
   // ---------------------------------------------------------------------------
   task automatic fail(string message);
     errors++;
-    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
+    $display("BENCH FAIL %s seed %0d, %0.3f ns: %s", test_name, seed, $realtime, message);
     if (errors >= 10) begin
       $display("BENCH FAIL too many errors");
       $fatal(1, "BENCH FAIL");
@@ -175,6 +175,8 @@
     int small_steps;
     int tri_idle_max;
     int empty_pixels;
+    int near_pixels;
+    int near_percent;
   } phase_t;
 
   // Stream of the active phase
@@ -240,6 +242,7 @@
   int           bins_checked;
   int           beats_checked;
   int           named_checked;
+  occ_depth_count depths;
   int           resets_core;
   int           resets_ring;
 
@@ -284,6 +287,8 @@
     p.small_steps       = 0;
     p.tri_idle_max      = 0;
     p.empty_pixels      = 0;
+    p.near_pixels       = 0;
+    p.near_percent      = 0;
     return p;
   endfunction
 
@@ -313,7 +318,7 @@
       for (int b = 0; b < p.bins_per_lane; b++) begin
         if (b > 0 && p.gap_percent > 0) begin
           while (rng.chance(p.gap_percent)) begin
-            lane_slots[lane].push_back('0);
+            lane_slots[lane].push_back(idle_slot(lane_slots[lane].size()));
             lane_bin[lane].push_back(-1);
             lane_first[lane].push_back(0);
             lane_close[lane].push_back(0);
@@ -325,7 +330,7 @@
         // later in each pair
         if (p.close_delays != 0 && b % 2 == 1) begin
           repeat (b / 2) begin
-            lane_slots[lane].push_back('0);
+            lane_slots[lane].push_back(idle_slot(lane_slots[lane].size()));
             lane_bin[lane].push_back(-1);
             lane_first[lane].push_back(0);
             lane_close[lane].push_back(0);
@@ -341,6 +346,8 @@
           bin = small_step_bin(rng, samples, rng.range(p.triangles_min, p.triangles_max));
         else if (p.empty_pixels != 0)
           bin = empty_pixel_bin(lane * p.bins_per_lane + b);
+        else if (p.near_pixels != 0)
+          bin = near_pixel_bin(lane * p.bins_per_lane + b);
         else if (p.directed_planes != 0)
           bin = directed_plane_bin(rng, lane * p.bins_per_lane + b);
         else if (p.readback_extra >= 0)
@@ -350,7 +357,7 @@
         else
           bin = make_bin(rng, samples, rng.range(p.triangles_min, p.triangles_max),
                          placement_e'((p.placement < 0) ? rng.range(0, 2) : p.placement),
-                         p.idle_percent, p.extreme_percent);
+                         p.idle_percent, p.extreme_percent, p.near_percent);
         bin.burst = (b >= p.burst_from && b < p.burst_to);
         bin.lane  = lane;
 
@@ -571,7 +578,8 @@
     if (retired >= closed_bins || retired >= tri_bins_done)
       fail($sformatf("mask beat of bin %0d reads_before its closing slot and triangles were taken", retired));
     if (msk_data !== mask_beat(bin.mask, beat_in_bin))
-      fail($sformatf("bin %0d (lane %0d) beat %0d: got %h expected %h", retired, bin.lane, beat_in_bin,
+      fail($sformatf("bin %0d (lane %0d) beat %0d: %s; beat got %h expected %h", retired, bin.lane, beat_in_bin,
+                     beat_difference(msk_data, mask_beat(bin.mask, beat_in_bin), beat_in_bin),
                      msk_data, mask_beat(bin.mask, beat_in_bin)));
     check_named_pixels(bin, retired, beat_in_bin, msk_data);
     beats_checked++;
@@ -590,6 +598,8 @@
     int index;
     index = beat_next;
     beat_accept[index] = cycle;
+    for (int lane = 0; lane < phase.lanes; lane++)
+      depths.add(beats[index][32 * lane +: 32]);
     beats_accepted++;
     if (beat_errors[index] != 0)
       error_slot_taken = 1;
@@ -1228,13 +1238,14 @@
 
     enable_ports();
 
-    // Each pair of edge coordinates alone in a bin, spread over the lanes
+    // Each pair of edge coordinates alone in a bin, spread over the lanes, at
+    // a depth that writes
     p = default_phase(max_lanes);
     p.bins_per_lane = 0;
     build_phase(p);
     foreach (positions[i])
       foreach (positions[j]) begin
-        bin        = edge_probe_bin(positions[i], positions[j], rng.range(100, 60000));
+        bin        = edge_probe_bin(positions[i], positions[j], rng.range(256, 60000));
         bin.lane   = (i * 5 + j) % max_lanes;
         bin.number = pending_order.size();
         if (bin.lane == 0)
@@ -1760,6 +1771,55 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Near samples on every lane, then random bins with a tenth of them near
+  // ---------------------------------------------------------------------------
+  task automatic test_near();
+    phase_t p;
+    int     named;
+    int     checked_before;
+
+    enable_ports();
+    depths         = new();
+    checked_before = named_checked;
+
+    p                   = default_phase(max_lanes);
+    p.bins_per_lane     = 2;
+    p.near_pixels       = 1;
+    p.tri_stall_percent = 10;
+    p.msk_stall_percent = 5;
+    p.msk_stall_length  = 10;
+    run_phase(p);
+
+    named = 0;
+    foreach (order[n])
+      named += order[n].expected_pixel.size();
+    $display("near samples: %0d bins, %0d of %0d named pixels checked", order.size(),
+             named_checked - checked_before, named);
+    if (named_checked - checked_before != named)
+      fail($sformatf("%0d named pixels checked, expected %0d", named_checked - checked_before, named));
+
+    p                   = default_phase(max_lanes);
+    p.bins_per_lane     = 3;
+    p.samples_min       = 0;
+    p.samples_max       = 60;
+    p.triangles_max     = 4;
+    p.idle_percent      = 10;
+    p.gap_percent       = 20;
+    p.near_percent      = 10;
+    p.smp_stall_percent = 10;
+    p.tri_stall_percent = 10;
+    p.msk_stall_percent = 5;
+    p.msk_stall_length  = 20;
+    p.marker_percent    = 10;
+    run_phase(p);
+
+    $display("depths: %s", depths.summary());
+    if (!depths.complete())
+      fail($sformatf("near samples without every class of depth: %s", depths.summary()));
+    check_idle_status();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Both resets together, from the simulator's start state
   // ---------------------------------------------------------------------------
   task automatic both_resets(bit ring_first);
@@ -1985,7 +2045,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
-    rng = new(seed);
+    rng    = new(seed);
+    depths = new();
 
     errors           = 0;
     cycle            = 0;
@@ -2083,6 +2144,8 @@
     if (tile_en_reset != (1 << tiles) - 1 || tiles < 6)
       fail($sformatf("TILE_EN reset value %h", tile_en_reset));
 
+    // The bench is held to twelve runs, so the edges run also takes the
+    // empty-pixel and near-sample bins
     case (test_name)
       "workload":   test_workload();
       "six":        test_six();
@@ -2090,6 +2153,7 @@
       "edges": begin
         test_edges();
         test_empty();
+        test_near();
       end
       "random":     test_random();
       "core_reset": test_core_reset();
@@ -2100,6 +2164,7 @@
       "reload":     test_reload();
       "triangles":  test_triangles();
       "empty":      test_empty();
+      "near":       test_near();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/occ_tile_tb.sv
+++ b/tb/occ_tile_tb.sv
@@ -86,7 +86,7 @@
   // ---------------------------------------------------------------------------
   task automatic fail(string message);
     errors++;
-    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+    $display("BENCH FAIL %s seed %0d, cycle %0d: %s", test_name, seed, cycle, message);
     if (errors >= 10) begin
       $display("BENCH FAIL too many errors");
       $fatal(1, "BENCH FAIL");
@@ -135,6 +135,8 @@
   int        named_total;
   int        resets_done;
 
+  occ_depth_count depths;
+
   // Reset schedule
   longint    reset_at[$];
   int        reset_left;
@@ -195,13 +197,13 @@
     end
   endtask
 
-  task automatic build_random(int count, int early_percent, int idle_percent);
+  task automatic build_random(int count, int early_percent, int idle_percent, int near_percent = 0);
     occ_bin bin;
     int     samples;
     for (int n = 0; n < count; n++) begin
       samples = rng.chance(10) ? rng.range(0, 2) : rng.range(0, 200);
       bin = make_bin(rng, samples, rng.range(0, 4),
-                     placement_e'(rng.range(0, 2)), rng.chance(40) ? idle_percent : 0, 10);
+                     placement_e'(rng.range(0, 2)), rng.chance(40) ? idle_percent : 0, 10, near_percent);
       add_bin(bin, rng.chance(early_percent), rng.pick('{0, 0, 1, 3, 20}),
               rng.pick('{0, 0, 1, 2, 5, 40}), rng.chance(30) ? rng.range(1, 30) : 0);
     end
@@ -211,10 +213,10 @@
     occ_bin bin;
     int     positions[5] = '{0, 7, 8, 120, 127};
 
-    // Each edge coordinate pair alone
+    // Each edge coordinate pair alone, at a depth that writes
     foreach (positions[i])
       foreach (positions[j]) begin
-        bin = edge_probe_bin(positions[i], positions[j], rng.range(100, 60000));
+        bin = edge_probe_bin(positions[i], positions[j], rng.range(256, 60000));
         add_bin(bin, rng.chance(50), 0, 0, 0);
       end
 
@@ -244,6 +246,17 @@
       add_bin(empty_pixel_bin(n), 1, 0, rng.range(0, 3), rng.chance(30) ? rng.range(1, 5) : 0);
   endtask
 
+  // Directed bins of near samples twice, as the empty-pixel bins, then
+  // random bins with a tenth of their samples near
+  task automatic build_near();
+    for (int n = 0; n < NEAR_PIXEL_BINS; n++)
+      add_bin(near_pixel_bin(n), 0, 0, 0, 0);
+    for (int n = 0; n < NEAR_PIXEL_BINS; n++)
+      add_bin(near_pixel_bin(n), 1, 0, rng.range(0, 3), rng.chance(30) ? rng.range(1, 5) : 0);
+    build_random(60, 30, 20, 10);
+    add_empty_beats(30, 20);
+  endtask
+
   // A beat with valid clear holds no triangle, so the tile must ignore its
   // other fields. They carry a plausible triangle or random bits here.
   function automatic triangle_t empty_beat(occ_random source, bit last);
@@ -379,7 +392,9 @@
         if (beat_index != 0 && seen != last_beat_cycle + 1)
           fail("mask beats of one bin not on consecutive cycles");
         if (mask_data !== mask_beat(stream[requests[0].bin].mask, beat_index))
-          fail($sformatf("bin %0d beat %0d: got %h expected %h", requests[0].bin, beat_index,
+          fail($sformatf("bin %0d beat %0d: %s; beat got %h expected %h", requests[0].bin, beat_index,
+                         beat_difference(mask_data, mask_beat(stream[requests[0].bin].mask, beat_index),
+                                         beat_index),
                          mask_data, mask_beat(stream[requests[0].bin].mask, beat_index)));
         check_named_pixels(stream[requests[0].bin], requests[0].bin, beat_index, mask_data);
         last_beat_cycle = seen;
@@ -454,6 +469,7 @@
       end else if (slot_pos != 0 || (!bin_open && banks_busy < BANKS)) begin
         slot = bin.slots[slot_pos];
         next_slot = slot;
+        depths.add(slot);
         if (slot_pos == 0) begin
           bin_open        = 1;
           banks_busy++;
@@ -524,7 +540,8 @@
     seed      = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    rng = new(seed);
+    rng    = new(seed);
+    depths = new();
 
     errors        = 0;
     cycle         = 0;
@@ -576,6 +593,7 @@
       end
       "triangles": build_triangles();
       "empty": build_empty();
+      "near": build_near();
       "reset": begin
         build_random(90, 50, 10);
         add_empty_beats(30, 20);
@@ -652,6 +670,11 @@
     if (over_rate > 0)
       $display("note: %0d bins took more than S + 16P + 24 + 64 cycles from first slot to last beat", over_rate);
 
+    // Near samples both ways and at the boundary
+    $display("depths: %s", depths.summary());
+    if (test_name == "near" && !depths.complete())
+      fail($sformatf("near test without every class of depth: %s", depths.summary()));
+
     // Every named pixel must have left
     named_total = 0;
     foreach (stream[n])
