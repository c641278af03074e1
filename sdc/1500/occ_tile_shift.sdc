# =============================================================================
# occ_tile_shift.sdc : tile shift constraints, 1.5 GHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: scan mode is on and every chain shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source sdc/1500/occ_tile_ports.sdc

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The top gives its scan pins 4.0 ns outside the block and up to 1.0 ns for
# its own wiring to the tiles, so each tile chain end gets half the period.
# For hold the chain ends are the spine links that they are in the
# functional mode, whose constraints the layout's repair reads, so they
# count on the same minimum delays.
set scan_max 5000

set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$spine -max $scan_max     $scan_inputs
set_input_delay  {*}$spine -min $link_min     $scan_inputs
set_output_delay {*}$spine -max $scan_max     $scan_outputs
set_output_delay {*}$spine -min $link_min_out $scan_outputs
