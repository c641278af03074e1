--- a/rtl/tile/occ_splat.sv
+++ b/rtl/tile/occ_splat.sv
@@ -34,6 +34,8 @@
   endfunction
 
   logic        slot_valid;
+  logic        slot_near;
+  logic        slot_write;
   logic        slot_last;
   logic [7:0]  columns;
   logic [7:0]  rows;
@@ -41,6 +43,12 @@
 
   assign slot_valid = slot[SLOT_VALID];
   assign slot_last  = slot[SLOT_LAST];
+
+  // A sample nearer than 1 m (depth below 256) is taken to lie on the
+  // windscreen and writes no pixel, as an empty sample; its slot still
+  // closes the bin when last is set.
+  assign slot_near  = slot[SLOT_DEPTH+8 +: 8] == 8'h00;
+  assign slot_write = slot_valid & ~slot_near;
   assign columns    = covered_span(slot[SLOT_X+3 +: 4]);
   assign rows       = covered_span(slot[SLOT_Y+3 +: 4]);
 
@@ -65,7 +73,7 @@
       write_q <= 2'b00;
       close_q <= 2'b00;
     end else begin
-      write_q <= {slot_valid & bank_q, slot_valid & ~bank_q};
+      write_q <= {slot_write & bank_q, slot_write & ~bank_q};
       close_q <= {slot_last & bank_q, slot_last & ~bank_q};
       if (slot_last) begin
         bank_q <= ~bank_q;
