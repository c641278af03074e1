# Twister-OCC tile, 1.5 GHz grade: limits of the specification

kind = "block"
kit  = "asap7"

# Twice the tile's estimate of 17,000 cells
cells = 34000

[limits]
# The tile's share of the 3% static drop per rail; the top has 2.0%
ir_drop_pct = 1.0

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.667
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.022]

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Throughput
[[goal]]
figure = "bench_burst_samples_per_cycle"
min    = 1.0
