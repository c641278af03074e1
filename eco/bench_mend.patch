--- a/designs/occ_tile.json
+++ b/designs/occ_tile.json
@@ -33,7 +33,8 @@
       "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
       "+test=triangles +seed=7",
       "+test=empty +seed=8",
-      "+test=near +seed=9"
+      "+test=near +seed=9",
+      "+test=scan +seed=10"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -64,6 +64,8 @@
   localparam int         CORE_RESET_CYCLES = 16;
   localparam int         RING_RESET_CYCLES = 4;
   localparam real        RING_PERIOD_NS    = 5.0;
+  localparam real        SCAN_PERIOD_NS    = 10.0;
+  localparam int         SCAN_EDGES        = 40;
   localparam logic [7:0] RING_NODE         = 8'h3C;
 
   // The tile count is read from the reset value of TILE_EN, so that the bench
@@ -76,11 +78,24 @@
   localparam real WRITE_EFFECT_NS   = 8 * 5.0 + 5 * 0.741;
   localparam real STATUS_AGE_NS     = 12 * 5.0 + 8 * 0.741;
   localparam int  READ_AFTER_WRITE  = 22;
+  localparam real ERROR_ECHO_NS     = WRITE_EFFECT_NS + STATUS_AGE_NS;
+
+  // Ports open after rst_n alone, with no control transfer under way. The
+  // ring drops the acknowledge of the status request that the reset cut
+  // within 4 R of the reset's first clk edge, and the core sees that within
+  // 4 C and raises its first request, 4 R + 5 C after the assertion. That is
+  // 4 R - 11 C after the rise, later than the release and one edge (4 C).
+  // The ring loads that status within 4 R and raises the control request
+  // 1 R later, and the core loads the control set within 4 C and opens its
+  // ports 1 C later: 9 R - 6 C in all.
+  localparam real CORE_RELOAD_NS    = 9 * 5.0 - 6 * 0.741;
 
   string  test_name;
   int     seed;
   bit     verbose;
   real    period_ns;
+  real    clock_period_ns;
+  real    ring_clock_period_ns;
   real    drive_ns;
   real    ring_phase_ns;
   longint cycle;
@@ -95,11 +110,12 @@
     real high_ns;
     period_ns = 0.741;
     void'($value$plusargs("period_ns=%f", period_ns));
-    high_ns  = $floor(period_ns * 500.0) / 1000.0;
-    drive_ns = period_ns * 0.2;
-    clk      = 1'b0;
+    drive_ns        = period_ns * 0.2;
+    clock_period_ns = period_ns;
+    clk             = 1'b0;
     forever begin
-      #(period_ns - high_ns) clk = 1'b1;
+      high_ns = $floor(clock_period_ns * 500.0) / 1000.0;
+      #(clock_period_ns - high_ns) clk = 1'b1;
       #(high_ns) clk = 1'b0;
     end
   end
@@ -113,11 +129,12 @@
     phase_seed = 1;
     void'($value$plusargs("seed=%d", phase_seed));
     ring_phase_ns = real'((phase_seed * 7919) % 5000) / 1000.0 + 0.013;
+    ring_clock_period_ns = RING_PERIOD_NS;
     ring_clk = 1'b0;
     #(ring_phase_ns);
     forever begin
-      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
-      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
+      #(ring_clock_period_ns / 2.0) ring_clk = 1'b1;
+      #(ring_clock_period_ns / 2.0) ring_clk = 1'b0;
     end
   end
 
@@ -636,7 +653,7 @@
       #(drive_ns);
       smp_valid = 1'b0;
       tri_valid = 1'b0;
-      msk_ready = 1'b1;
+      msk_ready = ~msk_paused;
     end else if (!rst_n) begin
       // The sources and the sink reset with the block, and keep offering a
       // beat so that a ready that is not forced low shows
@@ -1393,11 +1410,40 @@
   // ---------------------------------------------------------------------------
   // Core reset alone in mid-traffic
   // ---------------------------------------------------------------------------
+  // The ports reopen once the reload that answers the core's first status
+  // transfer has landed, within CORE_RELOAD_NS of the rise of rst_n
+  realtime reopen_least;
+  realtime reopen_most;
+
+  task automatic await_reopen();
+    realtime released;
+    realtime reopen;
+
+    released = $realtime;
+    fork
+      wait (smp_ready === 1'b1 && tri_ready === 1'b1);
+      #(2.0 * CORE_RELOAD_NS);
+    join_any
+    disable fork;
+    reopen = $realtime - released;
+    if (reopen < reopen_least)
+      reopen_least = reopen;
+    if (reopen > reopen_most)
+      reopen_most = reopen;
+    if (smp_ready !== 1'b1 || tri_ready !== 1'b1)
+      fail($sformatf("smp_ready and tri_ready not both high %0.3f ns after rst_n rose", reopen));
+    else if (reopen > CORE_RELOAD_NS)
+      fail($sformatf("smp_ready and tri_ready high %0.3f ns after rst_n rose, bound %0.3f ns", reopen, CORE_RELOAD_NS));
+  endtask
+
   task automatic test_core_reset();
     phase_t p;
     phase_t next;
     int     lanes;
 
+    reopen_least = 1.0e9;
+    reopen_most  = 0.0;
+
     // One lane fewer than the reset value, so that a core that lost its
     // enables would show in LANES
     set_tiles(random_tiles(max_lanes - 1));
@@ -1423,6 +1469,7 @@
       // The next stream is offered from the first cycle after the release
       short_phase(lanes, next);
       core_reset_pulse(next);
+      await_reopen();
       await_loaded();
       read_back(0, lanes);
       expect_register(5, 0, "ERROR after a core reset");
@@ -1433,9 +1480,27 @@
     short_phase(lanes, next);
     between_core_edges();
     core_reset_pulse(next);
-    expect_register(0, 1, "CTRL in the first ring cycle after rst_n");
+    fork
+      await_reopen();
+      expect_register(0, 1, "CTRL in the first ring cycle after rst_n");
+    join
     wait_phase();
+
+    // Releases at other points of the status crossing's handshake, each once
+    // the ring's copy shows the core loaded again
+    for (int r = 0; r < 4; r++) begin
+      short_phase(lanes, next);
+      next.bins_per_lane = 1;
+      ring_idle(rng.range(0, 7));
+      between_core_edges();
+      core_reset_pulse(next);
+      await_reopen();
+      wait_phase();
+      #(STATUS_AGE_NS);
+    end
     check_idle_status();
+    $display("core reset: ports open %0.3f to %0.3f ns after rst_n rises, bound %0.3f ns",
+             reopen_least, reopen_most, CORE_RELOAD_NS);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1543,6 +1608,84 @@
     short_phase(lanes, p);
     run_phase(p);
     check_idle_status();
+    test_ring_reset_error();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // ERROR.lane across a ring reset
+  // ---------------------------------------------------------------------------
+  // The ring reset leaves the core's error bit and clear echo as they are, so
+  // a bit set before the reset reads back once a status transfer has landed,
+  // whatever number of clears came before it.
+  task automatic discard_lane_slot(string what);
+    phase_t       p;
+    logic [255:0] beat;
+
+    p               = default_phase(2);
+    p.bins_per_lane = 0;
+    build_phase(p);
+    beat          = '0;
+    beat[255:224] = make_slot(1'b1, 1'b0, 0, 0, 1000);
+    pending_beats.push_back(beat);
+    pending_samples.push_back(0);
+    pending_errors.push_back(1);
+    wait_phase();
+    if (!error_slot_taken)
+      fail("the slot on lane 7 was not taken");
+    #(STATUS_AGE_NS);
+    expect_register(5, 1, what);
+  endtask
+
+  task automatic clear_error(string what);
+    ring_write(5, 1);
+    #(ERROR_ECHO_NS);
+    expect_register(5, 0, what);
+  endtask
+
+  // CTRL and TILE_EN written again after the reload
+  task automatic restore_two_lanes();
+    await_loaded();
+    enable_ports();
+    set_tiles(3);
+    #(2.0 * STATUS_AGE_NS);
+  endtask
+
+  task automatic test_ring_reset_error();
+    phase_t p;
+
+    set_tiles(3);
+    for (int clears = 0; clears < 3; clears++) begin
+      short_phase(2, p);
+      run_phase(p);
+      repeat (clears)
+        clear_error($sformatf("ERROR after a clear (clears before the slot: %0d)", clears));
+      discard_lane_slot($sformatf("ERROR.lane after a slot on lane 7 (clears before it: %0d)", clears));
+      between_ring_edges();
+      ring_reset_pulse();
+      restore_two_lanes();
+      expect_register(5, 1, $sformatf("ERROR.lane after a ring reset (clears before the slot: %0d)", clears));
+    end
+
+    // A clear in the first packet that the node answers after the release.
+    // The core holds its status request through the reset, so the first
+    // status transfer lands before this packet's byte 3.
+    between_ring_edges();
+    ring_reset_pulse();
+    ring_idle(3);
+    clear_error("ERROR after a clear starting at the fifth edge after a ring reset");
+    restore_two_lanes();
+    expect_register(5, 0, "ERROR after the reload that followed the clear");
+    discard_lane_slot("ERROR.lane after a slot on lane 7 after the clear");
+
+    // A clear after the reload
+    between_ring_edges();
+    ring_reset_pulse();
+    restore_two_lanes();
+    expect_register(5, 1, "ERROR.lane after a ring reset (one clear before the slot)");
+    clear_error("ERROR after a clear written after the reload");
+    short_phase(2, p);
+    run_phase(p);
+    check_idle_status();
   endtask
 
   // Byte `position` of a six-byte packet for another node is the first that
@@ -1868,6 +2011,95 @@
       end
     end
     check_idle_status();
+    test_scan_shift();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Scan shift after traffic, then both resets
+  // ---------------------------------------------------------------------------
+  // Every clock gate is open while scan_en is high, so the flops behind them
+  // load at every edge and the shift leaves state that no functional sequence
+  // reaches. The ports are not judged from the shift until both resets.
+  function automatic phase_t scan_phase(int lanes);
+    phase_t p;
+    p                 = default_phase(lanes);
+    p.bins_per_lane   = 4;
+    p.samples_min     = 1;
+    p.samples_max     = 8;
+    p.triangles_min   = 4;
+    p.triangles_max   = 8;
+    p.extreme_percent = 10;
+    return p;
+  endfunction
+
+  // The shift starts with a tile in the middle of a bin's raster while its
+  // previous bin waits in the pack buffer. Lanes 0 to 3 own two tiles each at
+  // 12 and 16 tiles, and with the sink stopped a lane's third and fourth bins
+  // share its second tile. The merger still moves the first two bins of the
+  // order into the output buffer, so their lanes are left out. The fourth bin
+  // of another lane gets three triangles once its tile has finished the third
+  // bin, and the shift starts when they have reached the tile: the raster is
+  // busy and two triangles wait in the queue. The idle triangle data is held
+  // high, so that each queue entry that the open gates reload reads as a
+  // closing triangle. At 12 tiles the second tiles of lanes 0 to 3 take bins
+  // only from a stream on those lanes, so each traffic step ends with one.
+  task automatic test_scan_shift();
+    int target;
+    int lanes;
+
+    enable_ports();
+    run_phase(scan_phase(max_lanes));
+
+    build_phase(scan_phase(4));
+    wait (!phase_pending);
+    msk_paused = 1;
+    target     = -1;
+    foreach (order[n])
+      if (order[n].lane != order[0].lane && order[n].lane != order[1].lane)
+        target = n;
+    wait (tri_bin == target);
+    tri_idle_left = 400;
+    wait (tri_beat == 3);
+    tri_idle_left = 1_000_000;
+    repeat (8) @(posedge clk);
+
+    core_judged = 0;
+    ring_judged = 0;
+    @(posedge clk);
+    #(drive_ns);
+    tri_data             = '1;
+    scan_mode            = 1'b1;
+    clock_period_ns      = SCAN_PERIOD_NS;
+    ring_clock_period_ns = SCAN_PERIOD_NS;
+    repeat (2) @(posedge clk);
+    #(drive_ns);
+    scan_en = 1'b1;
+    repeat (SCAN_EDGES) begin
+      @(posedge clk);
+      #(drive_ns);
+      scan_in = 19'(rng.next());
+    end
+    scan_en = 1'b0;
+    scan_in = '0;
+    repeat (2) @(posedge clk);
+    #(drive_ns);
+    scan_mode            = 1'b0;
+    clock_period_ns      = period_ns;
+    ring_clock_period_ns = RING_PERIOD_NS;
+    repeat (4) @(posedge clk);
+
+    between_core_edges();
+    core_judged = 1;
+    ring_judged = 1;
+    both_resets(rng.chance(50));
+    await_loaded();
+    read_back(1, lanes);
+    expect_register(3, 0, "BIN_COUNT after scan shift and both resets");
+    expect_register(5, 0, "ERROR after scan shift and both resets");
+    enable_ports();
+    run_phase(scan_phase(max_lanes));
+    run_phase(scan_phase(4));
+    check_idle_status();
   endtask
 
   // ---------------------------------------------------------------------------
--- a/tb/occ_tile_tb.sv
+++ b/tb/occ_tile_tb.sv
@@ -45,13 +45,17 @@
   // ---------------------------------------------------------------------------
   // Settings
   // ---------------------------------------------------------------------------
-  localparam int RESET_CYCLES = 16;
-  localparam int QUEUE_DEPTH  = 2;
-  localparam int BANKS        = 2;
+  localparam int  RESET_CYCLES   = 16;
+  localparam int  QUEUE_DEPTH    = 2;
+  localparam int  BANKS          = 2;
+  localparam real SCAN_PERIOD_NS = 10.0;
+  localparam int  SCAN_EDGES     = 40;
+  localparam int  SCAN_HOLD      = 1000000;
 
   string  test_name;
   int     seed;
   real    period_ns;
+  real    clock_period_ns;
   real    drive_ns;
   longint cycle;
   int     errors;
@@ -66,11 +70,12 @@
 
     period_ns = 0.741;
     void'($value$plusargs("period_ns=%f", period_ns));
-    high_ns  = $floor(period_ns * 500.0) / 1000.0;
-    drive_ns = period_ns * 0.2;
-    clk      = 1'b0;
+    drive_ns        = period_ns * 0.2;
+    clock_period_ns = period_ns;
+    clk             = 1'b0;
     forever begin
-      #(period_ns - high_ns) clk = 1'b1;
+      high_ns = $floor(clock_period_ns * 500.0) / 1000.0;
+      #(clock_period_ns - high_ns) clk = 1'b1;
       #(high_ns) clk = 1'b0;
     end
   end
@@ -143,6 +148,10 @@
   bit        judged;
   bit        random_start;
 
+  // Bins whose raster the scan shifts interrupt
+  int        scan_bins[$];
+  int        shifts_done;
+
   // Figures
   real       burst_least;
   int        burst_bins;
@@ -296,6 +305,24 @@
     end
   endtask
 
+  // Pairs of bins that a scan shift interrupts, then random bins. The first
+  // bin of a pair is never requested, so it holds the pack buffer while the
+  // raster works on the second.
+  task automatic build_scan(int pairs);
+    occ_bin bin;
+    for (int n = 0; n < pairs; n++) begin
+      bin = make_bin(rng, rng.range(1, 8), rng.range(4, 8), placement_e'(rng.range(0, 2)), 0, 10);
+      add_bin(bin, 0, 0, SCAN_HOLD, 0);
+      bin = make_bin(rng, rng.range(1, 8), rng.range(4, 8), placement_e'(rng.range(0, 2)), 0, 10);
+      scan_bins.push_back(stream.size());
+      add_bin(bin, 0, 0, SCAN_HOLD, 0);
+    end
+    for (int n = 0; n < 24; n++) begin
+      bin = make_bin(rng, rng.range(1, 8), rng.range(4, 8), placement_e'(rng.range(0, 2)), 0, 10);
+      add_bin(bin, rng.chance(30), rng.pick('{0, 0, 1, 3}), rng.pick('{0, 0, 1, 5}), 0);
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Reset of the tile and of the bench's own side
   // ---------------------------------------------------------------------------
@@ -533,6 +560,58 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Scan shift
+  // ---------------------------------------------------------------------------
+  // Once the third triangle of a scan bin is on the bus, the inputs go idle
+  // and scan_en is high for SCAN_EDGES edges at the shift period. The idle
+  // triangle data is held high, so that each queue entry that the open
+  // clock gates reload reads as a closing triangle. Every gate is open, so
+  // the tile's state means nothing afterwards, and a reset pulse follows at
+  // once.
+  task automatic scan_shift();
+    slot_data = '0;
+    tri_valid = 1'b0;
+    tri_data  = '1;
+    mask_req  = 1'b0;
+    @(posedge clk);
+    cycle++;
+    #(drive_ns);
+    scan_mode       = 1'b1;
+    clock_period_ns = SCAN_PERIOD_NS;
+    repeat (2) begin
+      @(posedge clk);
+      cycle++;
+    end
+    #(drive_ns);
+    scan_en = 1'b1;
+    repeat (SCAN_EDGES) begin
+      @(posedge clk);
+      cycle++;
+      #(drive_ns);
+      scan_in = 4'(rng.next());
+    end
+    scan_en  = 1'b0;
+    scan_in  = '0;
+    tri_data = '0;
+    repeat (2) begin
+      @(posedge clk);
+      cycle++;
+    end
+    #(drive_ns);
+    scan_mode       = 1'b0;
+    clock_period_ns = period_ns;
+    @(posedge clk);
+    cycle++;
+    #(drive_ns);
+    shifts_done++;
+
+    // The reset pulse starts in this cycle
+    reset_at.push_front(cycle);
+    plan();
+    apply();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
   initial begin
@@ -559,6 +638,7 @@
     resets_done   = 0;
     random_start  = 0;
     reset_left    = 0;
+    shifts_done   = 0;
     slot_bin      = 0;
     slot_pos      = 0;
     tri_bin       = 0;
@@ -594,6 +674,7 @@
       "triangles": build_triangles();
       "empty": build_empty();
       "near": build_near();
+      "scan": build_scan(4);
       "reset": begin
         build_random(90, 50, 10);
         add_empty_beats(30, 20);
@@ -631,6 +712,10 @@
       plan();
       #(drive_ns);
       apply();
+      if (scan_bins.size() != 0 && tri_bin == scan_bins[0] && tri_pos == 3) begin
+        void'(scan_bins.pop_front());
+        scan_shift();
+      end
       if (cycle - last_progress > 5000) begin
         fail($sformatf("no bin retired for 5000 cycles (retired %0d of %0d)", retired, stream.size()));
         $fatal(1, "BENCH FAIL");
@@ -669,6 +754,11 @@
     end
     if (over_rate > 0)
       $display("note: %0d bins took more than S + 16P + 24 + 64 cycles from first slot to last beat", over_rate);
+    if (test_name == "scan") begin
+      $display("scan: %0d shifts of %0d edges, each followed by a reset", shifts_done, SCAN_EDGES);
+      if (shifts_done != 4)
+        fail($sformatf("%0d scan shifts, expected 4", shifts_done));
+    end
 
     // Near samples both ways and at the boundary
     $display("depths: %s", depths.summary());
