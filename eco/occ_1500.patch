--- a/design.json
+++ b/design.json
@@ -32,8 +32,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.741,
-      "target_ns": 0.741
+      "period_ns": 0.667,
+      "target_ns": 0.667
     },
     {
       "port": "ring_clk",
@@ -88,7 +88,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "sdc/occ_func.sdc"
+      "sdc/1500/occ_func.sdc"
     ]
   },
   "goal": null,
--- a/designs/occ_tile.json
+++ b/designs/occ_tile.json
@@ -15,7 +15,7 @@
     "rtl/tile/occ_tile.sv"
   ],
   "inc": [],
-  "clocks": [{"port": "clk", "period_ns": 0.741, "target_ns": 0.741}],
+  "clocks": [{"port": "clk", "period_ns": 0.667, "target_ns": 0.667}],
   "reset": {"port": "rst_n", "active": "low", "sync": true},
   "bench": {
     "top": "occ_tile_tb",
@@ -38,7 +38,7 @@
   "model": "tb/occ_ref_model.sv",
   "macros": [],
   "platform": "asap7",
-  "flow": {"config": "flow/config.mk", "sdc": ["sdc/occ_tile_func.sdc"]},
+  "flow": {"config": "flow/config.mk", "sdc": ["sdc/1500/occ_tile_func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": []}
 }
