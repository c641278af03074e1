--- a/rtl/tile/occ_ztest.sv
+++ b/rtl/tile/occ_ztest.sv
@@ -38,16 +38,23 @@
   // ---------------------------------------------------------------------------
   // A negative difference gives 0 whatever the slope, and any difference of
   // 65536 or more saturates to 255 for every slope above 0, so the difference
-  // is clipped to 16 bits before the multiply.
+  // is clipped to 16 bits before the multiply. An empty scene pixel holds no
+  // depth and takes the saturated value, whatever the overlay depth.
   logic [3:0][15:0] clipped;
 
   for (genvar n = 0; n < 4; n++) begin : g_subtract
     logic [18:0] difference;
+    logic        empty;
 
     assign difference = {3'b000, scene_q[n]} - pixel_overlay[n];
+    assign empty      = &scene_q[n];
 
     always_comb begin
-      if (!pixel_cover[n] || difference[18]) begin
+      if (!pixel_cover[n]) begin
+        clipped[n] = 16'h0000;
+      end else if (empty) begin
+        clipped[n] = 16'hFFFF;
+      end else if (difference[18]) begin
         clipped[n] = 16'h0000;
       end else if (difference[17:16] != 2'b00) begin
         clipped[n] = 16'hFFFF;
