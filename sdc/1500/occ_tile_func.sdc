# =============================================================================
# occ_tile_func.sdc : tile functional constraints, 1.5 GHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: scan is off and the chains hold functional data
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source sdc/1500/occ_tile_ports.sdc

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The chain ends are timed as spine links, since they join the neighbouring
# tile or the top's flops through the same spine.
set_input_delay  {*}$spine -max $link_max [get_ports {scan_in[*]}]
set_input_delay  {*}$spine -min $link_min [get_ports {scan_in[*]}]
set_output_delay {*}$spine -max $link_max [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min $link_min_out [get_ports {scan_out[*]}]
