# =============================================================================
# occ_tile_spares.toml : sign-off configuration of the tile with spares
# =============================================================================

include = "signoff/occ_tile.limits.toml"
design  = "build/eco/source/designs/occ_tile.json"

[files]
synth = "build/flow/spares/occ_tile/synth.v"
def   = "build/flow/spares/occ_tile/final.def"
gds   = "build/flow/spares/occ_tile/final.gds"

# Release 1.2's routed tile is the start: the spares go into free sites, no
# start cell moves and no start wire is routed again. The ties stay on M2
# and M3, so the layers above them keep every wire and via.
[frozen]
start  = "build/flow/eco/occ_tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_14", "spare_*_15"]
layers = ["M4", "M5", "M6", "V3", "V4", "V5"]
reason = "release 1.3 adds tied spare cells to the routed tile of release 1.2; the spare flops, whose clock pins are tied low and join no tree, count as added clock-tree sinks"

# Twelve clusters of sixteen spares and two ties
[[goal]]
figure = "cells_added"
min    = 216
max    = 216

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The figure counts the new tie nets; every start net keeps its wires
[[goal]]
figure = "nets_rerouted"
min    = 24
max    = 24

# Modes
[[mode]]
name = "func"
sdc  = ["sdc/occ_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/occ_tile_shift.sdc"]

# Tile ports, budgets derived from the spine links in the specification;
# for hold an input counts on 11 ps from the top and an output on nothing
[[timing.port]]
name      = ["rst_n", "slot_*", "tri_*", "mask_*"]
modes     = ["func", "shift"]
input_ns  = [0.011, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.011, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.011, 4.0]
output_ns = [0.0, 4.0]

# The clock pin is driven by the top's tree, whose edge is bounded in the
# tile's constraints by a buffer that the flat timing check holds to
[[timing.port]]
name    = ["clk"]
driver  = "BUFx2_ASAP7_75t_SL"
load_ff = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan, stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained after the floorplan"

# Inputs that the function does not read
[[allow]]
what   = "unread_input"
names  = ["slot_data[16]", "slot_data[17]", "slot_data[18]", "slot_data[23]", "slot_data[24]", "slot_data[25]"]
reason = "a footprint depends on the sample position in half pixels only, so the three lowest bits of x and y select nothing"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the tile has no reset synchronizer or test multiplexer for scan mode to switch; the port keeps the tile's pins equal to the top's scan bus"
