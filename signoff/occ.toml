# =============================================================================
# occ.toml : sign-off configuration of the top level
# =============================================================================

include  = "signoff/occ.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/occ/synth.v"
def   = "build/flow/occ/final.def"
gds   = "build/flow/occ/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["sdc/occ_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/occ_shift.sdc"]

# Scan ports in the functional mode, held by case analysis
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.010]
output_ns = [0.0, 0.010]

# Hardened tile
[[macro]]
name = "occ_tile"
lef  = "build/flow/occ_tile/occ_tile.lef"
gds  = "build/flow/occ_tile/final.gds"
lib  = { slow = "build/flow/occ_tile/occ_tile_slow.lib", typical = "build/flow/occ_tile/occ_tile_typical.lib", fast = "build/flow/occ_tile/occ_tile_fast.lib" }

# Scan, stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained after the floorplan"
