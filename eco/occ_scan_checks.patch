--- a/rtl/tile/occ_pack.sv
+++ b/rtl/tile/occ_pack.sv
@@ -7,6 +7,7 @@
 (
   input  logic              clk,
   input  logic              reset,
+  input  logic              scan_mode,
   input  logic              scan_en,
 
   input  logic              acc_ready,
@@ -58,13 +59,18 @@
 
   // Checks start after eight reset edges in a row, because flops start at
   // random values in simulation, and a random start can show the pipelined
-  // reset for a few edges. An unknown reset counts as released. Only the
+  // reset for a few edges. An unknown reset counts as released. Scan mode
+  // disarms them at once, and only reset edges in functional mode arm them
+  // again: with scan_en high every clock gate is open, so the flops take their
+  // next state at every edge and the invariants no longer hold. Only the
   // assertions read the flag, so synthesis drops it.
   logic [3:0] reset_edges = 4'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 4'd8) begin
+    if (scan_mode) begin
+      reset_edges <= 4'd0;
+    end else if (reset_edges != 4'd8) begin
       if (reset) begin
         reset_edges <= reset_edges + 4'd1;
       end else begin
@@ -73,7 +79,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 4'd8);
+  assign checks_armed = (reset_edges == 4'd8) && !scan_mode;
 
   // At most two requests are open
   always_ff @(posedge clk) begin
--- a/rtl/tile/occ_tile.sv
+++ b/rtl/tile/occ_tile.sv
@@ -94,6 +94,7 @@
 
   occ_tri_queue u_tri_queue (
     .clk               (clk),
+    .scan_mode         (scan_mode),
     .reset             (reset),
     .scan_en           (scan_en),
     .bus_valid         (tri_valid_q),
@@ -108,6 +109,7 @@
 
   occ_tile_ctrl u_ctrl (
     .clk               (clk),
+    .scan_mode         (scan_mode),
     .reset             (reset),
     .close             (close),
     .clear             (clear),
@@ -147,6 +149,7 @@
 
   occ_ztest u_ztest (
     .clk             (clk),
+    .scan_mode       (scan_mode),
     .reset           (reset),
     .scan_en         (scan_en),
     .read_depth      (read_depth),
@@ -165,6 +168,7 @@
 
   occ_pack u_pack (
     .clk        (clk),
+    .scan_mode  (scan_mode),
     .reset      (reset),
     .scan_en    (scan_en),
     .acc_ready  (acc_ready),
@@ -179,11 +183,11 @@
   // ---------------------------------------------------------------------------
   // Scan
   // ---------------------------------------------------------------------------
-  // The chains are stitched in the layout. scan_mode has no use inside the
-  // tile, which has no reset synchronizer.
+  // The chains are stitched in the layout. The tile has no reset
+  // synchronizer, so scan_mode only disarms the units' assertions.
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_scan;
-  assign unused_scan = scan_mode ^ (^scan_in);
+  assign unused_scan = ^scan_in;
   /* verilator lint_on UNUSEDSIGNAL */
 
   assign scan_out = '0;
--- a/rtl/tile/occ_tile_ctrl.sv
+++ b/rtl/tile/occ_tile_ctrl.sv
@@ -5,6 +5,7 @@
 module occ_tile_ctrl (
   input  logic       clk,
   input  logic       reset,
+  input  logic       scan_mode,
 
   input  logic [1:0] close,
   output logic [1:0] clear,
@@ -74,13 +75,18 @@
 
   // Checks start after eight reset edges in a row, because flops start at
   // random values in simulation, and a random start can show the pipelined
-  // reset for a few edges. An unknown reset counts as released. Only the
+  // reset for a few edges. An unknown reset counts as released. Scan mode
+  // disarms them at once, and only reset edges in functional mode arm them
+  // again: with scan_en high every clock gate is open, so the flops take their
+  // next state at every edge and the invariants no longer hold. Only the
   // assertions read the flag, so synthesis drops it.
   logic [3:0] reset_edges = 4'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 4'd8) begin
+    if (scan_mode) begin
+      reset_edges <= 4'd0;
+    end else if (reset_edges != 4'd8) begin
       if (reset) begin
         reset_edges <= reset_edges + 4'd1;
       end else begin
@@ -89,7 +95,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 4'd8);
+  assign checks_armed = (reset_edges == 4'd8) && !scan_mode;
 
   // A bank closes only after its previous bin has been rasterized
   always_ff @(posedge clk) begin
--- a/rtl/tile/occ_tri_queue.sv
+++ b/rtl/tile/occ_tri_queue.sv
@@ -7,6 +7,7 @@
 (
   input  logic                  clk,
   input  logic                  reset,
+  input  logic                  scan_mode,
   input  logic                  scan_en,
 
   input  logic                  bus_valid,
@@ -68,13 +69,18 @@
 
   // Checks start after eight reset edges in a row, because flops start at
   // random values in simulation, and a random start can show the pipelined
-  // reset for a few edges. An unknown reset counts as released. Only the
+  // reset for a few edges. An unknown reset counts as released. Scan mode
+  // disarms them at once, and only reset edges in functional mode arm them
+  // again: with scan_en high every clock gate is open, so the flops take their
+  // next state at every edge and the invariants no longer hold. Only the
   // assertions read the flag, so synthesis drops it.
   logic [3:0] reset_edges = 4'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 4'd8) begin
+    if (scan_mode) begin
+      reset_edges <= 4'd0;
+    end else if (reset_edges != 4'd8) begin
       if (reset) begin
         reset_edges <= reset_edges + 4'd1;
       end else begin
@@ -83,7 +89,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 4'd8);
+  assign checks_armed = (reset_edges == 4'd8) && !scan_mode;
 
   // A beat that starts an entry must find it empty, or the top sent a
   // triangle without a credit.
--- a/rtl/tile/occ_ztest.sv
+++ b/rtl/tile/occ_ztest.sv
@@ -5,6 +5,7 @@
 module occ_ztest (
   input  logic             clk,
   input  logic             reset,
+  input  logic             scan_mode,
   input  logic             scan_en,
 
   input  logic [63:0]      read_depth,
@@ -225,13 +226,18 @@
 
   // Checks start after eight reset edges in a row, because flops start at
   // random values in simulation, and a random start can show the pipelined
-  // reset for a few edges. An unknown reset counts as released. Only the
+  // reset for a few edges. An unknown reset counts as released. Scan mode
+  // disarms them at once, and only reset edges in functional mode arm them
+  // again: with scan_en high every clock gate is open, so the flops take their
+  // next state at every edge and the invariants no longer hold. Only the
   // assertions read the flag, so synthesis drops it.
   logic [3:0] reset_edges = 4'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 4'd8) begin
+    if (scan_mode) begin
+      reset_edges <= 4'd0;
+    end else if (reset_edges != 4'd8) begin
       if (reset) begin
         reset_edges <= reset_edges + 4'd1;
       end else begin
@@ -240,7 +246,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 4'd8);
+  assign checks_armed = (reset_edges == 4'd8) && !scan_mode;
 
   // A finished bin leaves before the next bin writes. The two banks make this
   // hold, because a third bin cannot open while the pack buffer is full.
--- a/rtl/top/occ.sv
+++ b/rtl/top/occ.sv
@@ -317,6 +317,7 @@
 
   occ_dispatch u_dispatch (
     .clk                (clk),
+    .scan_mode          (scan_mode),
     .rst_n              (west_rst_n),
     .port_rst_n         (west_port_rst_n),
     .run                (run),
@@ -421,6 +422,7 @@
 
   occ_bin_order u_bin_order (
     .clk          (clk),
+    .scan_mode    (scan_mode),
     .rst_n        (core_rst_n),
     .append       (west_close),
     .append_tile  (west_close_tile),
@@ -497,6 +499,7 @@
     .EAST(EAST_TILES)
   ) u_mask_bus (
     .clk       (clk),
+    .scan_mode (scan_mode),
     .rst_n     (core_rst_n),
     .west_rst_n(west_rst_n),
     .east_rst_n(east_rst_n),
@@ -511,6 +514,7 @@
     .FIFO_DEPTH(8)
   ) u_merge (
     .clk          (clk),
+    .scan_mode    (scan_mode),
     .rst_n        (core_rst_n),
     .order_valid  (merge_order_valid),
     .order_tile   (merge_order_tile),
@@ -529,6 +533,7 @@
     .DEPTH(5)
   ) u_mask_out (
     .clk       (clk),
+    .scan_mode (scan_mode),
     .rst_n     (east_rst_n),
     .port_rst_n(east_port_rst_n),
     .scan_en   (scan_en),
@@ -598,6 +603,7 @@
       .TILE(t)
     ) u_lane_mux (
       .clk        (clk),
+      .scan_mode  (scan_mode),
       .rst_n      (side_rst_n),
       .beat       (side_slots[SLOTS_W-1:ROUTE_W]),
       .route_valid(side_slots[LANES-1:0]),
--- a/rtl/top/occ_bin_order.sv
+++ b/rtl/top/occ_bin_order.sv
@@ -7,6 +7,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_mode,
 
   // Closing slots of one issued beat, numbered lane 0 first
   input  logic [LANES-1:0]     append,
@@ -142,16 +143,21 @@
   assign merge_valid = (merge_ptr != write_ptr);
   assign merge_tile  = entry_q[merge_ptr.index];
 
-  // Checks start at the first reset, because flops start at random values
-  // in simulation. A random start can also show the synchronized reset low
-  // for a few edges, so only four low edges in a row arm the checks, and an
-  // unknown reset in a four-state start counts as released. Only the
-  // assertions read the flag, so synthesis drops it.
+  // Checks start at the first reset, because flops start at random values in
+  // simulation. A random start can also show the synchronized reset low for a
+  // few edges, so only four low edges in a row arm the checks, and an unknown
+  // reset in a four-state start counts as released. Scan mode disarms them at
+  // once, and only reset edges in functional mode arm them again: with scan_en
+  // high every clock gate is open, so the flops take their next state at every
+  // edge and the invariants no longer hold. Only the assertions read the flag,
+  // so synthesis drops it.
   logic [2:0] reset_edges = 3'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 3'd4) begin
+    if (scan_mode) begin
+      reset_edges <= 3'd0;
+    end else if (reset_edges != 3'd4) begin
       if (!rst_n) begin
         reset_edges <= reset_edges + 3'd1;
       end else begin
@@ -160,7 +166,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 3'd4);
+  assign checks_armed = (reset_edges == 3'd4) && !scan_mode;
 
   // Every numbered bin holds a bank until the merger returns it.
   int held;
--- a/rtl/top/occ_dispatch.sv
+++ b/rtl/top/occ_dispatch.sv
@@ -7,6 +7,7 @@
 (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    scan_mode,
   input  logic                    port_rst_n,
   input  logic                    run,
 
@@ -395,16 +396,21 @@
     end
   end
 
-  // Checks start at the first reset, because flops start at random values
-  // in simulation. A random start can also show the synchronized reset low
-  // for a few edges, so only four low edges in a row arm the checks, and an
-  // unknown reset in a four-state start counts as released. Only the
-  // assertions read the flag, so synthesis drops it.
+  // Checks start at the first reset, because flops start at random values in
+  // simulation. A random start can also show the synchronized reset low for a
+  // few edges, so only four low edges in a row arm the checks, and an unknown
+  // reset in a four-state start counts as released. Scan mode disarms them at
+  // once, and only reset edges in functional mode arm them again: with scan_en
+  // high every clock gate is open, so the flops take their next state at every
+  // edge and the invariants no longer hold. Only the assertions read the flag,
+  // so synthesis drops it.
   logic [2:0] reset_edges = 3'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 3'd4) begin
+    if (scan_mode) begin
+      reset_edges <= 3'd0;
+    end else if (reset_edges != 3'd4) begin
       if (!rst_n) begin
         reset_edges <= reset_edges + 3'd1;
       end else begin
@@ -413,7 +419,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 3'd4);
+  assign checks_armed = (reset_edges == 3'd4) && !scan_mode;
 
   a_bank_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     (taken & no_bank) == '0);
--- a/rtl/top/occ_lane_mux.sv
+++ b/rtl/top/occ_lane_mux.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                       clk,
   input  logic                       rst_n,
+  input  logic                       scan_mode,
   input  logic [LANES*SLOT_W-1:0]    beat,
   input  logic [LANES-1:0]           route_valid,
   input  logic [LANES*TILE_BITS-1:0] route_tile,
@@ -36,16 +37,21 @@
     end
   end
 
-  // Checks start at the first reset, because flops start at random values
-  // in simulation. A random start can also show the synchronized reset low
-  // for a few edges, so only four low edges in a row arm the checks, and an
-  // unknown reset in a four-state start counts as released. Only the
-  // assertions read the flag, so synthesis drops it.
+  // Checks start at the first reset, because flops start at random values in
+  // simulation. A random start can also show the synchronized reset low for a
+  // few edges, so only four low edges in a row arm the checks, and an unknown
+  // reset in a four-state start counts as released. Scan mode disarms them at
+  // once, and only reset edges in functional mode arm them again: with scan_en
+  // high every clock gate is open, so the flops take their next state at every
+  // edge and the invariants no longer hold. Only the assertions read the flag,
+  // so synthesis drops it.
   logic [2:0] reset_edges = 3'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 3'd4) begin
+    if (scan_mode) begin
+      reset_edges <= 3'd0;
+    end else if (reset_edges != 3'd4) begin
       if (!rst_n) begin
         reset_edges <= reset_edges + 3'd1;
       end else begin
@@ -54,7 +60,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 3'd4);
+  assign checks_armed = (reset_edges == 3'd4) && !scan_mode;
 
   a_one_lane : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     $onehot0(match));
--- a/rtl/top/occ_mask_bus.sv
+++ b/rtl/top/occ_mask_bus.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_mode,
   input  logic              west_rst_n,
   input  logic              east_rst_n,
   input  logic [TILES-1:0]  tile_valid,
@@ -114,16 +115,21 @@
 
   assign seen = center_valid_q | east_seen_q;
 
-  // Checks start at the first reset, because flops start at random values
-  // in simulation. A random start can also show the synchronized reset low
-  // for a few edges, so only four low edges in a row arm the checks, and an
-  // unknown reset in a four-state start counts as released. Only the
-  // assertions read the flag, so synthesis drops it.
+  // Checks start at the first reset, because flops start at random values in
+  // simulation. A random start can also show the synchronized reset low for a
+  // few edges, so only four low edges in a row arm the checks, and an unknown
+  // reset in a four-state start counts as released. Scan mode disarms them at
+  // once, and only reset edges in functional mode arm them again: with scan_en
+  // high every clock gate is open, so the flops take their next state at every
+  // edge and the invariants no longer hold. Only the assertions read the flag,
+  // so synthesis drops it.
   logic [2:0] reset_edges = 3'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 3'd4) begin
+    if (scan_mode) begin
+      reset_edges <= 3'd0;
+    end else if (reset_edges != 3'd4) begin
       if (!rst_n) begin
         reset_edges <= reset_edges + 3'd1;
       end else begin
@@ -132,7 +138,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 3'd4);
+  assign checks_armed = (reset_edges == 3'd4) && !scan_mode;
 
   // ---------------------------------------------------------------------------
   // One driver a cycle
--- a/rtl/top/occ_mask_out.sv
+++ b/rtl/top/occ_mask_out.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_mode,
   input  logic              port_rst_n,
   input  logic              scan_en,
 
@@ -185,16 +186,21 @@
     end
   end
 
-  // Checks start at the first reset, because flops start at random values
-  // in simulation. A random start can also show the synchronized reset low
-  // for a few edges, so only four low edges in a row arm the checks, and an
-  // unknown reset in a four-state start counts as released. Only the
-  // assertions read the flag, so synthesis drops it.
+  // Checks start at the first reset, because flops start at random values in
+  // simulation. A random start can also show the synchronized reset low for a
+  // few edges, so only four low edges in a row arm the checks, and an unknown
+  // reset in a four-state start counts as released. Scan mode disarms them at
+  // once, and only reset edges in functional mode arm them again: with scan_en
+  // high every clock gate is open, so the flops take their next state at every
+  // edge and the invariants no longer hold. Only the assertions read the flag,
+  // so synthesis drops it.
   logic [2:0] reset_edges = 3'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 3'd4) begin
+    if (scan_mode) begin
+      reset_edges <= 3'd0;
+    end else if (reset_edges != 3'd4) begin
       if (!rst_n) begin
         reset_edges <= reset_edges + 3'd1;
       end else begin
@@ -203,7 +209,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 3'd4);
+  assign checks_armed = (reset_edges == 3'd4) && !scan_mode;
 
   a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     in_valid |-> (count != COUNT_W'(DEPTH)));
--- a/rtl/top/occ_merge.sv
+++ b/rtl/top/occ_merge.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_mode,
 
   // Merger order
   input  logic                 order_valid,
@@ -88,16 +89,21 @@
 
   assign busy = (open_count != 2'd0);
 
-  // Checks start at the first reset, because flops start at random values
-  // in simulation. A random start can also show the synchronized reset low
-  // for a few edges, so only four low edges in a row arm the checks, and an
-  // unknown reset in a four-state start counts as released. Only the
-  // assertions read the flag, so synthesis drops it.
+  // Checks start at the first reset, because flops start at random values in
+  // simulation. A random start can also show the synchronized reset low for a
+  // few edges, so only four low edges in a row arm the checks, and an unknown
+  // reset in a four-state start counts as released. Scan mode disarms them at
+  // once, and only reset edges in functional mode arm them again: with scan_en
+  // high every clock gate is open, so the flops take their next state at every
+  // edge and the invariants no longer hold. Only the assertions read the flag,
+  // so synthesis drops it.
   logic [2:0] reset_edges = 3'd0;
   logic       checks_armed;
 
   always_ff @(posedge clk) begin
-    if (reset_edges != 3'd4) begin
+    if (scan_mode) begin
+      reset_edges <= 3'd0;
+    end else if (reset_edges != 3'd4) begin
       if (!rst_n) begin
         reset_edges <= reset_edges + 3'd1;
       end else begin
@@ -106,7 +112,7 @@
     end
   end
 
-  assign checks_armed = (reset_edges == 3'd4);
+  assign checks_armed = (reset_edges == 3'd4) && !scan_mode;
 
   a_beat_asked : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     seen |-> (open_count != 2'd0));
