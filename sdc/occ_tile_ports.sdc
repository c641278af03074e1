# =============================================================================
# occ_tile_ports.sdc : tile derates, port environment and budgets
# =============================================================================

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
# The abstract views are written with sdc_no_driver set, because the top
# already times the driver of each tile pin.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# The clock pin takes the edge of the top's tree, not of a port driver. In
# run 14 the top's tree gave at most 64 ps at a tile clock pin and 81 ps at
# a clock root behind the tile's own wire, nearly alike at both corners
# because the wire sets it. The flat timing check fails where a root's edge
# in the flat view is slower than this transition.
set clock_pin_transition 90
set_input_transition $clock_pin_transition [get_ports clk]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Spine links
# -----------------------------------------------------------------------------
# Every tile port is a flop-to-flop link with the spine of the top. The top
# takes 60% of the period outside the tile (445 ps): clock-to-output of its
# flop and up to 180 um of buffered spine wire. The tile keeps the rest, 274 ps
# after setup uncertainty, between its pin and its own flop.
source /opt/signoff/sdc.tcl
set spine     [at_mean_arrival clk]
set link_max  445
set link_min  0

set link_inputs  [get_ports {rst_n slot_data[*] tri_valid tri_data[*] mask_req}]
set link_outputs [get_ports {tri_credit mask_valid mask_data[*]}]

set_input_delay  {*}$spine -max $link_max $link_inputs
set_input_delay  {*}$spine -min $link_min $link_inputs
set_output_delay {*}$spine -max $link_max $link_outputs
set_output_delay {*}$spine -min $link_min $link_outputs
