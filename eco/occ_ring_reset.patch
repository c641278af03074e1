--- a/rtl/top/occ.sv
+++ b/rtl/top/occ.sv
@@ -148,6 +148,7 @@
   logic [TILES-1:0]     ring_tile_enable;
   logic                 ring_generation;
   logic                 ring_written;
+  logic                 status_seen;
 
   logic                 control_req;
   logic                 control_ack;
@@ -193,6 +194,9 @@
     .error_generation   (ring_generation),
     .control_written    (ring_written),
     .control_launch     (control_launch),
+    .status_capture     (status_capture),
+    .status_echo        (status_held[0]),
+    .status_seen        (status_seen),
     .tile_active        (status_ring[STATUS_W-1:25]),
     .bin_count          (status_ring[24:9]),
     .lanes              (status_ring[8:5]),
@@ -203,12 +207,19 @@
     .error_echo         (status_ring[0])
   );
 
-  // A status sample from a core that lost its configuration asks for the
-  // whole set again, unless a control transfer is already under way.
-  assign control_update = ring_written | (status_capture & ~status_ring[4] & control_idle);
+  // After a ring reset the control set leaves with the first status sample
+  // that lands, since the ring's error generation comes from that sample
+  // (occ_ring); a write before it is carried by that transfer. A sample from
+  // a core that lost its configuration asks for the whole set again, unless
+  // a control transfer is already under way. Both terms read the sample
+  // that is landing, the held status, which stays put while its request is
+  // high, as its capture relies on.
+  assign control_update = (ring_written & status_seen)
+                        | (status_capture & (~status_seen | (~status_held[4] & control_idle)));
 
   occ_xfer_send #(
-    .WIDTH(CONTROL_W)
+    .WIDTH        (CONTROL_W),
+    .SEND_AT_RESET(1'b0)
   ) u_control_send (
     .clk    (ring_clk),
     .rst_n  (ring_sync_rst_n),
--- a/rtl/top/occ_core_regs.sv
+++ b/rtl/top/occ_core_regs.sv
@@ -35,9 +35,9 @@
   // Configuration loaded
   // ---------------------------------------------------------------------------
   // A transfer that lands while the ring is seen in reset does not count:
-  // the ring sends its reset values once its own reset ends. The ring raises
-  // that request at least one ring cycle after its reset ends, which is
-  // longer than this synchronizer takes to see the end.
+  // the ring sends its values again once the first status sample after its
+  // own reset has landed. That takes at least two ring cycles after its
+  // reset ends, which is longer than this synchronizer takes to see the end.
   always_ff @(posedge clk) begin
     if (!rst_n || !ring_live) begin
       loaded <= 1'b0;
--- a/rtl/top/occ_ring.sv
+++ b/rtl/top/occ_ring.sv
@@ -21,6 +21,11 @@
   output logic             control_written,
   input  logic             control_launch,
 
+  // Status sample landing, and its error echo
+  input  logic             status_capture,
+  input  logic             status_echo,
+  output logic             status_seen,
+
   // Status from the core
   input  logic [15:0]      bin_count,
   input  logic [3:0]       lanes,
@@ -155,14 +160,26 @@
   // wait for the same transfer flip it once, so none of them is undone by
   // another. The old error reads as zero until the core echoes the new
   // generation.
+  //
+  // A ring reset leaves the core's error and echo as they are, so the ring
+  // takes its generation from the echo of the first status sample that lands
+  // after its reset, and no control transfer leaves before that sample
+  // (occ.sv). A clear written before it flips the first transfer's
+  // generation all the same.
   assign error_generation = generation_q ^ clear_request;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      status_seen   <= 1'b0;
       generation_q  <= 1'b0;
       clear_request <= 1'b0;
     end else begin
-      if (control_launch) begin
+      if (status_capture) begin
+        status_seen <= 1'b1;
+      end
+      if (status_capture && !status_seen) begin
+        generation_q <= status_echo;
+      end else if (control_launch) begin
         generation_q <= error_generation;
       end
       if (write_now && address == REG_ERROR && write_data[0]) begin
--- a/rtl/top/occ_xfer_send.sv
+++ b/rtl/top/occ_xfer_send.sv
@@ -3,7 +3,8 @@
 // =============================================================================
 
 module occ_xfer_send #(
-  parameter int WIDTH = 8
+  parameter int WIDTH         = 8,
+  parameter bit SEND_AT_RESET = 1'b1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -40,11 +41,12 @@
   assign launch = pending & ~req & ~ack_sync;
   assign idle   = ~req & ~ack_sync;
 
-  // The pending flag comes out of reset set, so every reset of this side
-  // sends the current values once.
+  // With SEND_AT_RESET the pending flag comes out of reset set, so every
+  // reset of this side sends the current values once. Without it the first
+  // transfer waits for an update.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pending <= 1'b1;
+      pending <= SEND_AT_RESET;
       req     <= 1'b0;
     end else begin
       pending <= update | (pending & ~launch);
