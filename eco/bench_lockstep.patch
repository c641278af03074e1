--- a/design.json
+++ b/design.json
@@ -56,6 +56,32 @@
   "bench": {
     "top": "occ_tb",
     "files": [
+      "tb/ref/ref_occ_pkg.sv",
+      "tb/ref/ref_occ_clock_gate.sv",
+      "tb/ref/ref_occ_sync.sv",
+      "tb/ref/ref_occ_reset_sync.sv",
+      "tb/ref/ref_occ_depth_bank.sv",
+      "tb/ref/ref_occ_splat.sv",
+      "tb/ref/ref_occ_tri_queue.sv",
+      "tb/ref/ref_occ_raster.sv",
+      "tb/ref/ref_occ_ztest.sv",
+      "tb/ref/ref_occ_pack.sv",
+      "tb/ref/ref_occ_tile_ctrl.sv",
+      "tb/ref/ref_occ_tile.sv",
+      "tb/ref/ref_occ_skid.sv",
+      "tb/ref/ref_occ_spine_pipe.sv",
+      "tb/ref/ref_occ_lane_mux.sv",
+      "tb/ref/ref_occ_dispatch.sv",
+      "tb/ref/ref_occ_bin_order.sv",
+      "tb/ref/ref_occ_tri_path.sv",
+      "tb/ref/ref_occ_mask_bus.sv",
+      "tb/ref/ref_occ_merge.sv",
+      "tb/ref/ref_occ_mask_out.sv",
+      "tb/ref/ref_occ_xfer_send.sv",
+      "tb/ref/ref_occ_xfer_recv.sv",
+      "tb/ref/ref_occ_ring.sv",
+      "tb/ref/ref_occ_core_regs.sv",
+      "tb/ref/ref_occ.sv",
       "tb/occ_ref_model.sv",
       "tb/occ_tb_pkg.sv",
       "tb/occ_tb.sv"
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -140,6 +140,78 @@
   endtask
 
   // ===========================================================================
+  // Lockstep with release 1.4's top
+  // ===========================================================================
+  // Release 1.4's RTL, renamed, takes the same inputs, and every output of
+  // both must agree in every cycle of its clock once its reset has acted.
+  logic         ref_smp_ready;
+  logic         ref_tri_ready;
+  logic         ref_msk_valid;
+  logic [127:0] ref_msk_data;
+  logic         ref_ring_out_valid;
+  logic [7:0]   ref_ring_out_data;
+  logic [18:0]  ref_scan_out;
+  bit           core_lockstep = 1'b0;
+  bit           ring_lockstep = 1'b0;
+
+  ref_occ ref_dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .smp_valid      (smp_valid),
+    .smp_ready      (ref_smp_ready),
+    .smp_data       (smp_data),
+    .tri_valid      (tri_valid),
+    .tri_ready      (ref_tri_ready),
+    .tri_data       (tri_data),
+    .msk_valid      (ref_msk_valid),
+    .msk_ready      (msk_ready),
+    .msk_data       (ref_msk_data),
+    .ring_clk       (ring_clk),
+    .ring_rst_n     (ring_rst_n),
+    .ring_in_valid  (ring_in_valid),
+    .ring_in_data   (ring_in_data),
+    .ring_out_valid (ref_ring_out_valid),
+    .ring_out_data  (ref_ring_out_data),
+    .scan_mode      (scan_mode),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (ref_scan_out)
+  );
+
+  task automatic lockstep(string port, logic [127:0] value, logic [127:0] expected);
+    if (value !== expected) begin
+      $error("BENCH FAIL %s seed %0d, %0.3f ns, cycle %0d: %s is %0h, release 1.4's top gives %0h",
+             test_name, seed, $realtime, cycle, port, value, expected);
+      $fatal(1, "BENCH FAIL");
+    end
+  endtask
+
+  // msk_data counts while msk_valid is high: until the first mask beat it
+  // holds registers without reset, which start apart in the two tops from a
+  // random start. scan_out is left out, since a netlist's chains end on its
+  // own flops once the layout has stitched them.
+  always @(posedge clk) begin
+    if (core_lockstep) begin
+      lockstep("smp_ready", smp_ready, ref_smp_ready);
+      lockstep("tri_ready", tri_ready, ref_tri_ready);
+      lockstep("msk_valid", msk_valid, ref_msk_valid);
+      if (msk_valid === 1'b1)
+        lockstep("msk_data", msk_data, ref_msk_data);
+    end
+    if (!rst_n)
+      core_lockstep <= 1'b1;
+  end
+
+  always @(posedge ring_clk) begin
+    if (ring_lockstep) begin
+      lockstep("ring_out_valid", ring_out_valid, ref_ring_out_valid);
+      lockstep("ring_out_data", ring_out_data, ref_ring_out_data);
+    end
+    if (!ring_rst_n)
+      ring_lockstep <= 1'b1;
+  end
+
+  // ===========================================================================
   // Traffic on the core ports
   // ===========================================================================
   // A phase is a stream of sample beats built from L lanes of bins, the bins
