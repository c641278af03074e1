--- a/designs/occ_tile.json
+++ b/designs/occ_tile.json
@@ -31,7 +31,8 @@
       "+test=early +seed=4",
       "+test=edges +seed=5",
       "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
-      "+test=triangles +seed=7"
+      "+test=triangles +seed=7",
+      "+test=empty +seed=8"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/occ_ref_model.sv
+++ b/tb/occ_ref_model.sv
@@ -123,6 +123,11 @@
         return -1;
     end
 
+    // An empty pixel holds no measured depth, so it reads 255 under any slope
+    // above 0 and 0 under slope 0, whatever the overlay depth
+    if (depth == 16'hFFFF)
+      return (triangle[241:234] != 8'd0) ? 255 : 0;
+
     plane = int'($signed(triangle[193:168]))
           + x * int'($signed(triangle[213:194]))
           + y * int'($signed(triangle[233:214]));
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -174,6 +174,7 @@
     int close_delays;
     int small_steps;
     int tri_idle_max;
+    int empty_pixels;
   } phase_t;
 
   // Stream of the active phase
@@ -238,6 +239,7 @@
   // Totals
   int           bins_checked;
   int           beats_checked;
+  int           named_checked;
   int           resets_core;
   int           resets_ring;
 
@@ -281,6 +283,7 @@
     p.close_delays      = 0;
     p.small_steps       = 0;
     p.tri_idle_max      = 0;
+    p.empty_pixels      = 0;
     return p;
   endfunction
 
@@ -336,6 +339,8 @@
           bin = small_step_bin(rng, (b % 2 == 0) ? samples : 0, (b % 2 == 0) ? 3 : 2);
         else if (p.small_steps != 0)
           bin = small_step_bin(rng, samples, rng.range(p.triangles_min, p.triangles_max));
+        else if (p.empty_pixels != 0)
+          bin = empty_pixel_bin(lane * p.bins_per_lane + b);
         else if (p.directed_planes != 0)
           bin = directed_plane_bin(rng, lane * p.bins_per_lane + b);
         else if (p.readback_extra >= 0)
@@ -537,6 +542,24 @@
       fail("smp_ready, tri_ready or msk_valid not low in reset");
   endtask
 
+  // Named pixels of a bin hold directed values, which the mask and the model
+  // must both show
+  task automatic check_named_pixels(occ_bin bin, int number, int beat, logic [127:0] data);
+    int pixel;
+    foreach (bin.expected_pixel[e]) begin
+      pixel = bin.expected_pixel[e];
+      if (pixel / 16 == beat) begin
+        named_checked++;
+        if (data[8 * (pixel % 16) +: 8] !== 8'(bin.expected_value[e]))
+          fail($sformatf("bin %0d (lane %0d) pixel (%0d, %0d): got %0d expected %0d", number, bin.lane,
+                         pixel % 8, pixel / 8, data[8 * (pixel % 16) +: 8], bin.expected_value[e]));
+        if (bin.mask[pixel] !== 8'(bin.expected_value[e]))
+          fail($sformatf("bin %0d (lane %0d) pixel (%0d, %0d): model gives %0d, directed value %0d", number,
+                         bin.lane, pixel % 8, pixel / 8, bin.mask[pixel], bin.expected_value[e]));
+      end
+    end
+  endtask
+
   task automatic take_mask_beat();
     occ_bin bin;
 
@@ -550,6 +573,7 @@
     if (msk_data !== mask_beat(bin.mask, beat_in_bin))
       fail($sformatf("bin %0d (lane %0d) beat %0d: got %h expected %h", retired, bin.lane, beat_in_bin,
                      msk_data, mask_beat(bin.mask, beat_in_bin)));
+    check_named_pixels(bin, retired, beat_in_bin, msk_data);
     beats_checked++;
     beat_in_bin++;
     if (beat_in_bin == 4) begin
@@ -1711,6 +1735,31 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Empty pixels against measured ones, on every lane
+  // ---------------------------------------------------------------------------
+  task automatic test_empty();
+    phase_t p;
+    int     named;
+
+    enable_ports();
+    p                   = default_phase(max_lanes);
+    p.bins_per_lane     = 2;
+    p.empty_pixels      = 1;
+    p.tri_stall_percent = 10;
+    p.msk_stall_percent = 5;
+    p.msk_stall_length  = 10;
+    run_phase(p);
+
+    named = 0;
+    foreach (order[n])
+      named += order[n].expected_pixel.size();
+    $display("empty pixels: %0d bins, %0d of %0d named pixels checked", order.size(), named_checked, named);
+    if (named_checked != named)
+      fail($sformatf("%0d named pixels checked, expected %0d", named_checked, named));
+    check_idle_status();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Both resets together, from the simulator's start state
   // ---------------------------------------------------------------------------
   task automatic both_resets(bit ring_first);
@@ -1951,6 +2000,7 @@
     error_slot_taken = 0;
     bins_checked     = 0;
     beats_checked    = 0;
+    named_checked    = 0;
     resets_core      = 0;
     resets_ring      = 0;
     burst_least      = 1.0e9;
@@ -2037,7 +2087,10 @@
       "workload":   test_workload();
       "six":        test_six();
       "early":      test_early();
-      "edges":      test_edges();
+      "edges": begin
+        test_edges();
+        test_empty();
+      end
       "random":     test_random();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
@@ -2046,6 +2099,7 @@
       "ring":       test_ring();
       "reload":     test_reload();
       "triangles":  test_triangles();
+      "empty":      test_empty();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/occ_tb_pkg.sv
+++ b/tb/occ_tb_pkg.sv
@@ -59,6 +59,10 @@
     longint    first_cycle;
     longint    close_cycle;
 
+    // Directed values of named pixels, checked on the mask beside the model
+    int        expected_pixel[$];
+    int        expected_value[$];
+
     function new();
       samples     = 0;
       burst       = 0;
@@ -72,6 +76,11 @@
       mask = bin_mask(slots, triangles);
     endfunction
 
+    function void expect_pixel(int x, int y, int value);
+      expected_pixel.push_back(y * 8 + x);
+      expected_value.push_back(value);
+    endfunction
+
     function int busy_slots();
       int count;
       count = 0;
@@ -270,6 +279,26 @@
     return make_triangle(1'b0, 1'b1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
   endfunction
 
+  // Rows top_row to bottom_row, every column
+  function automatic triangle_t row_band_triangle(int top_row, int bottom_row,
+                                                  int z0, int zdx, int zdy, int slope, bit last);
+    return make_triangle(1'b1, last,
+                         -top_row * 256, 0, 256,
+                         bottom_row * 256, 0, -256,
+                         0, 0, 0,
+                         z0, zdx, zdy, slope);
+  endfunction
+
+  // Columns left_column to right_column, every row
+  function automatic triangle_t column_band_triangle(int left_column, int right_column,
+                                                     int z0, int zdx, int zdy, int slope, bit last);
+    return make_triangle(1'b1, last,
+                         -left_column * 256, 256, 0,
+                         right_column * 256, -256, 0,
+                         0, 0, 0,
+                         z0, zdx, zdy, slope);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Bins
   // ---------------------------------------------------------------------------
@@ -425,5 +454,117 @@
     bin.finish();
     return bin;
   endfunction
+
+  // ---------------------------------------------------------------------------
+  // Empty pixels
+  // ---------------------------------------------------------------------------
+  // Overlay planes in 1/65536 m. The far plane has the largest start depth
+  // and steps, so pixel (7, 7) lies at the largest legal overlay depth
+  // (159,743 in 1/256 m, about 624 m).
+  localparam int NEAR_Z0          = 40 * 65536;
+  localparam int MIDDLE_Z0        = 200 * 65536;
+  localparam int FAR_Z0           = 33554431;
+  localparam int FAR_STEP         = 524287;
+  localparam int EMPTY_PIXEL_BINS = 7;
+
+  function automatic int clamp_visibility(int value);
+    return (value > 255) ? 255 : value;
+  endfunction
+
+  // Empty pixels under slopes 0, 1, 2 and 255 at 40 m, 200 m and on the far
+  // plane, a bin without samples, row 0 with empty and measured pixels in
+  // both of its groups, and slope 0 against slope 1 on the same pixels
+  function automatic occ_bin empty_pixel_bin(int index);
+    occ_bin bin;
+    int     slopes[4] = '{0, 1, 2, 255};
+    int     slope;
+    int     empty_visibility;
+
+    bin = new();
+    case (index % EMPTY_PIXEL_BINS)
+      0, 1, 2, 3: begin
+        slope            = slopes[index % EMPTY_PIXEL_BINS];
+        empty_visibility = (slope > 0) ? 255 : 0;
+
+        // Columns 6 and 7 measured at 100 m, 210 m and 100 m, and columns 1
+        // and 2 of rows 6 and 7 at 0xFFFE
+        bin.slots.push_back(make_slot(1'b1, 1'b0, 104, 8, 100 * 256));
+        bin.slots.push_back(make_slot(1'b1, 1'b0, 104, 40, 210 * 256));
+        bin.slots.push_back(make_slot(1'b1, 1'b0, 104, 72, 100 * 256));
+        bin.slots.push_back(make_slot(1'b1, 1'b1, 24, 104, 16'hFFFE));
+        bin.samples = 4;
+
+        // Rows 4 and 5 stay uncovered
+        bin.triangles.push_back(row_band_triangle(0, 1, NEAR_Z0, 0, 0, slope, 1'b0));
+        bin.triangles.push_back(row_band_triangle(2, 3, MIDDLE_Z0, 0, 0, slope, 1'b0));
+        bin.triangles.push_back(row_band_triangle(6, 7, FAR_Z0, FAR_STEP, FAR_STEP, slope, 1'b1));
+
+        bin.expect_pixel(0, 0, empty_visibility);
+        bin.expect_pixel(3, 1, empty_visibility);
+        bin.expect_pixel(6, 0, clamp_visibility(60 * slope));
+        bin.expect_pixel(7, 1, clamp_visibility(60 * slope));
+        bin.expect_pixel(0, 2, empty_visibility);
+        bin.expect_pixel(5, 3, empty_visibility);
+        bin.expect_pixel(6, 2, clamp_visibility(10 * slope));
+        bin.expect_pixel(7, 3, clamp_visibility(10 * slope));
+        bin.expect_pixel(0, 4, 0);
+        bin.expect_pixel(3, 5, 0);
+        bin.expect_pixel(6, 4, 0);
+        bin.expect_pixel(7, 5, 0);
+        bin.expect_pixel(0, 6, empty_visibility);
+        bin.expect_pixel(1, 6, 0);
+        bin.expect_pixel(2, 7, 0);
+        bin.expect_pixel(7, 7, empty_visibility);
+      end
+      4: begin
+        // The closing slot carries depth 0, which must not be splatted
+        bin.slots.push_back(make_slot(1'b0, 1'b1, 60, 60, 0));
+        bin.triangles.push_back(column_band_triangle(0, 3, NEAR_Z0, 0, 0, 1, 1'b0));
+        bin.triangles.push_back(column_band_triangle(4, 7, FAR_Z0, FAR_STEP, FAR_STEP, 255, 1'b1));
+        for (int p = 0; p < 64; p++)
+          bin.expect_pixel(p % 8, p / 8, 255);
+      end
+      5: begin
+        // Row 0 reads empty, 100 m, 30 m, 30 m, 0xFFFE, 0xFFFE, empty and
+        // empty, because the sample of depth 0xFFFF never writes
+        bin.slots.push_back(make_slot(1'b1, 1'b0, 24, 0, 100 * 256));
+        bin.slots.push_back(make_slot(1'b1, 1'b0, 40, 0, 30 * 256));
+        bin.slots.push_back(make_slot(1'b1, 1'b0, 72, 0, 16'hFFFE));
+        bin.slots.push_back(make_slot(1'b1, 1'b1, 88, 0, 16'hFFFF));
+        bin.samples = 4;
+        bin.triangles.push_back(row_band_triangle(0, 7, NEAR_Z0, 0, 0, 1, 1'b1));
+
+        bin.expect_pixel(0, 0, 255);
+        bin.expect_pixel(1, 0, 60);
+        bin.expect_pixel(2, 0, 0);
+        bin.expect_pixel(3, 0, 0);
+        bin.expect_pixel(4, 0, 215);
+        bin.expect_pixel(5, 0, 215);
+        bin.expect_pixel(6, 0, 255);
+        bin.expect_pixel(7, 0, 255);
+        bin.expect_pixel(0, 1, 255);
+        bin.expect_pixel(7, 7, 255);
+      end
+      default: begin
+        // Columns 3 and 4 of rows 0 and 1 measured at 210 m
+        bin.slots.push_back(make_slot(1'b1, 1'b1, 56, 8, 210 * 256));
+        bin.samples = 1;
+        bin.triangles.push_back(column_band_triangle(0, 5, NEAR_Z0, 0, 0, 0, 1'b0));
+        bin.triangles.push_back(column_band_triangle(2, 7, MIDDLE_Z0, 0, 0, 1, 1'b0));
+        bin.triangles.push_back(column_band_triangle(4, 7, FAR_Z0, FAR_STEP, FAR_STEP, 0, 1'b1));
+
+        bin.expect_pixel(0, 0, 0);
+        bin.expect_pixel(1, 7, 0);
+        bin.expect_pixel(2, 0, 255);
+        bin.expect_pixel(5, 5, 255);
+        bin.expect_pixel(7, 7, 255);
+        bin.expect_pixel(3, 0, 10);
+        bin.expect_pixel(4, 1, 10);
+      end
+    endcase
+
+    bin.finish();
+    return bin;
+  endfunction
 
 endpackage
--- a/tb/occ_tile_tb.sv
+++ b/tb/occ_tile_tb.sv
@@ -131,6 +131,8 @@
   int        tri_rate;
   int        discarded;
   int        beats_checked;
+  int        named_checked;
+  int        named_total;
   int        resets_done;
 
   // Reset schedule
@@ -233,6 +235,15 @@
       add_bin(directed_plane_bin(rng, n), rng.chance(50), rng.range(0, 2), rng.range(0, 3), 0);
   endtask
 
+  // Directed bins of empty pixels, then the same bins again with triangles
+  // offered early and varied request delays and gaps
+  task automatic build_empty();
+    for (int n = 0; n < EMPTY_PIXEL_BINS; n++)
+      add_bin(empty_pixel_bin(n), 0, 0, 0, 0);
+    for (int n = 0; n < EMPTY_PIXEL_BINS; n++)
+      add_bin(empty_pixel_bin(n), 1, 0, rng.range(0, 3), rng.chance(30) ? rng.range(1, 5) : 0);
+  endtask
+
   // A beat with valid clear holds no triangle, so the tile must ignore its
   // other fields. They carry a plausible triangle or random bits here.
   function automatic triangle_t empty_beat(occ_random source, bit last);
@@ -312,6 +323,24 @@
   // ---------------------------------------------------------------------------
   // Outputs of the cycle that just ended
   // ---------------------------------------------------------------------------
+  // Named pixels of a bin hold directed values, which the mask and the model
+  // must both show
+  task automatic check_named_pixels(occ_bin bin, int number, int beat, logic [127:0] data);
+    int pixel;
+    foreach (bin.expected_pixel[e]) begin
+      pixel = bin.expected_pixel[e];
+      if (pixel / 16 == beat) begin
+        named_checked++;
+        if (data[8 * (pixel % 16) +: 8] !== 8'(bin.expected_value[e]))
+          fail($sformatf("bin %0d pixel (%0d, %0d): got %0d expected %0d", number, pixel % 8, pixel / 8,
+                         data[8 * (pixel % 16) +: 8], bin.expected_value[e]));
+        if (bin.mask[pixel] !== 8'(bin.expected_value[e]))
+          fail($sformatf("bin %0d pixel (%0d, %0d): model gives %0d, directed value %0d", number,
+                         pixel % 8, pixel / 8, bin.mask[pixel], bin.expected_value[e]));
+      end
+    end
+  endtask
+
   task automatic monitor();
     longint seen;
     seen = cycle - 1;
@@ -352,6 +381,7 @@
         if (mask_data !== mask_beat(stream[requests[0].bin].mask, beat_index))
           fail($sformatf("bin %0d beat %0d: got %h expected %h", requests[0].bin, beat_index,
                          mask_data, mask_beat(stream[requests[0].bin].mask, beat_index)));
+        check_named_pixels(stream[requests[0].bin], requests[0].bin, beat_index, mask_data);
         last_beat_cycle = seen;
         beats_checked++;
         beat_index++;
@@ -508,6 +538,7 @@
     over_rate     = 0;
     discarded     = 0;
     beats_checked = 0;
+    named_checked = 0;
     resets_done   = 0;
     random_start  = 0;
     reset_left    = 0;
@@ -544,6 +575,7 @@
         add_empty_beats(50, 30);
       end
       "triangles": build_triangles();
+      "empty": build_empty();
       "reset": begin
         build_random(90, 50, 10);
         add_empty_beats(30, 20);
@@ -620,6 +652,15 @@
     if (over_rate > 0)
       $display("note: %0d bins took more than S + 16P + 24 + 64 cycles from first slot to last beat", over_rate);
 
+    // Every named pixel must have left
+    named_total = 0;
+    foreach (stream[n])
+      named_total += stream[n].expected_pixel.size();
+    if (named_total > 0)
+      $display("named pixels: %0d of %0d checked", named_checked, named_total);
+    if (named_checked != named_total)
+      fail($sformatf("%0d named pixels checked, expected %0d", named_checked, named_total));
+
     if (errors != 0) begin
       $display("BENCH FAIL %0d errors", errors);
       $fatal(1, "BENCH FAIL");
