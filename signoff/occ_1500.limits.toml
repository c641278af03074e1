# Twister-OCC top level, 1.5 GHz grade: limits of the specification

kind = "block"
kit  = "asap7"

# Twice the top's own estimate of 12,000 cells (tiles excluded)
cells = 24000

[limits]
# The top's share of the 3% static drop per rail; each tile has 1.0%
ir_drop_pct = 2.0

[timing]
# One core period bounds every crossing and asynchronous input
max_delay_ns = 0.667

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.667
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.022]

# Port budgets by interface, the same delays in ps as at 741 ps
[[timing.port]]
name      = ["smp_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = ["tri_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = ["msk_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The released outline, 464.940 x 232.470 um, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
min    = 108084
max    = 108085

# Tile count of the released part
[[goal]]
figure = "bench_tiles"
min    = 16
max    = 16

# Throughput
[[goal]]
figure = "bench_burst_samples_per_cycle"
min    = 1.0

[[goal]]
figure = "sustained_rate_share"
value  = "bench_samples_per_cycle / min(8, bench_tiles)"
min    = 0.95
