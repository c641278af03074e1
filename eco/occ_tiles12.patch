--- a/rtl/occ_pkg.sv
+++ b/rtl/occ_pkg.sv
@@ -7,7 +7,7 @@
   // ---------------------------------------------------------------------------
   // Sizes
   // ---------------------------------------------------------------------------
-  localparam int TILES        = 16;
+  localparam int TILES        = 12;
   localparam int LANES        = 8;
   localparam int TILE_CHAINS  = 4;
   localparam int QUARTERS     = 4;
