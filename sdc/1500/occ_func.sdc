# =============================================================================
# occ_func.sdc : top constraints in functional mode, 1.5 GHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks ring_clk]
set_clock_uncertainty -hold  10 [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: scan is off and the chains hold functional data
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The chain ends carry no data in this mode. They are timed against their
# chain's clock with a nominal 10 ps outside, so that every path stays
# bounded; sign-off reads a delay of exactly 0 as one that was never set.
set scan_delay 10

source sdc/1500/occ_ports.sdc
