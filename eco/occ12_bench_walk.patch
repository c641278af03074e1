--- a/tb/occ_tb_pkg.sv
+++ b/tb/occ_tb_pkg.sv
@@ -529,6 +529,54 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Edge values at every bit weight
+  // ---------------------------------------------------------------------------
+  // The walked edge is 0 at pixel (column, 7) and -1 at the pixel to its
+  // right, and the other two edges cover the whole bin. A stuck bit that
+  // raises the held value covers the second pixel, and one that lowers it
+  // uncovers the first. The pattern and its complement give each of the 24
+  // bits both levels. The bin has no samples, so a covered pixel reads 255.
+  localparam int EDGE_WALK_PATTERN = 32'h0002_AAAA;
+  localparam int EDGE_WALK_BINS    = 12;
+
+  // Bins 2n and 2n + 1 carry the same triangle, so that it passes through
+  // both entries of a tile's triangle queue
+  function automatic occ_bin edge_walk_bin(int index);
+    occ_bin bin;
+    int     edge_value[3];
+    int     edge_dx[3];
+    int     edge_dy[3];
+    int     walked;
+    int     value;
+    int     column;
+
+    walked = (index / 2) % 3;
+    value  = ((index / 6) % 2 == 0) ? EDGE_WALK_PATTERN : ~EDGE_WALK_PATTERN;
+    column = ((value % 7) + 7) % 7;
+
+    for (int k = 0; k < 3; k++) begin
+      edge_value[k] = 0;
+      edge_dx[k]    = 0;
+      edge_dy[k]    = 0;
+    end
+    edge_value[walked] = value;
+    edge_dx[walked]    = -1;
+    edge_dy[walked]    = (column - value) / 7;
+
+    bin = new();
+    bin.slots.push_back(make_slot(1'b0, 1'b1, 60, 60, 256));
+    bin.triangles.push_back(make_triangle(1'b1, 1'b1,
+                                          edge_value[0], edge_dx[0], edge_dy[0],
+                                          edge_value[1], edge_dx[1], edge_dy[1],
+                                          edge_value[2], edge_dx[2], edge_dy[2],
+                                          0, 0, 0, 255));
+    bin.expect_pixel(column, 7, 255);
+    bin.expect_pixel(column + 1, 7, 0);
+    bin.finish();
+    return bin;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Empty pixels
   // ---------------------------------------------------------------------------
   // Overlay planes in 1/65536 m. The far plane has the largest start depth
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -177,6 +177,7 @@
     int empty_pixels;
     int near_pixels;
     int near_percent;
+    int edge_walk;
   } phase_t;
 
   // Stream of the active phase
@@ -289,6 +290,7 @@
     p.empty_pixels      = 0;
     p.near_pixels       = 0;
     p.near_percent      = 0;
+    p.edge_walk         = 0;
     return p;
   endfunction
 
@@ -344,6 +346,8 @@
           bin = small_step_bin(rng, (b % 2 == 0) ? samples : 0, (b % 2 == 0) ? 3 : 2);
         else if (p.small_steps != 0)
           bin = small_step_bin(rng, samples, rng.range(p.triangles_min, p.triangles_max));
+        else if (p.edge_walk != 0)
+          bin = edge_walk_bin(b);
         else if (p.empty_pixels != 0)
           bin = empty_pixel_bin(lane * p.bins_per_lane + b);
         else if (p.near_pixels != 0)
@@ -1746,6 +1750,36 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Each tile alone, its held edge values walked through every bit
+  // ---------------------------------------------------------------------------
+  // With one tile enabled every bin goes to it on lane 0, so each tile's
+  // queue entries see every walked edge whatever the lane mapping.
+  task automatic test_edge_walk();
+    phase_t p;
+    int     named;
+    int     checked_before;
+
+    enable_ports();
+    checked_before = named_checked;
+    named          = 0;
+    for (int t = 0; t < tiles; t++) begin
+      set_tiles(1 << t);
+      p               = default_phase(1);
+      p.bins_per_lane = EDGE_WALK_BINS;
+      p.edge_walk     = 1;
+      run_phase(p);
+      foreach (order[n])
+        named += order[n].expected_pixel.size();
+    end
+
+    $display("edge walk: %0d tiles, %0d of %0d named pixels checked", tiles, named_checked - checked_before, named);
+    if (named_checked - checked_before != named)
+      fail($sformatf("%0d named pixels checked, expected %0d", named_checked - checked_before, named));
+    set_tiles(tile_en_reset);
+    check_idle_status();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Empty pixels against measured ones, on every lane
   // ---------------------------------------------------------------------------
   task automatic test_empty();
@@ -2145,7 +2179,8 @@
       fail($sformatf("TILE_EN reset value %h", tile_en_reset));
 
     // The bench is held to twelve runs, so the edges run also takes the
-    // empty-pixel and near-sample bins
+    // empty-pixel and near-sample bins, and the triangles run walks the edge
+    // values of every tile
     case (test_name)
       "workload":   test_workload();
       "six":        test_six();
@@ -2162,9 +2197,13 @@
       "crossing":   test_crossing();
       "ring":       test_ring();
       "reload":     test_reload();
-      "triangles":  test_triangles();
+      "triangles": begin
+        test_triangles();
+        test_edge_walk();
+      end
       "empty":      test_empty();
       "near":       test_near();
+      "edge_walk":  test_edge_walk();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
