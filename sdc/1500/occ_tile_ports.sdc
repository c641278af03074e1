# =============================================================================
# occ_tile_ports.sdc : tile derates, ports and budgets, 1.5 GHz grade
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
# The clock pin takes the edge of the top's tree, which its wire sets, so
# that edge is nearly alike at both corners (at most 81 ps at a tile clock
# root in run 14, 79 ps at the fast corner). A driver's edge is twice as
# slow at the slow corner as at the fast one, so the clock pin is driven by
# the strongest buffer whose edge at every root is still 12 ps slower than
# the top's at the fast corner (and about 70 ps slower at the slow one). The
# flat timing check fails where a root sees a slower edge in the flat view
# than in the tile alone.
set clock_pin_driver BUFx2_ASAP7_75t_SL

# The abstract views are written with sdc_no_driver set, because the top
# already times the driver of each tile pin.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell $clock_pin_driver -pin Y [get_ports clk]
}

set_load 4 [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Spine links
# -----------------------------------------------------------------------------
# Every tile port is a flop-to-flop link with the spine of the top. The top
# takes 60% of the period outside the tile (400 ps): clock-to-output of its
# flop and up to 180 um of buffered spine wire. The tile keeps the rest, 245 ps
# after setup uncertainty, between its pin and its own flop. For hold the
# minimum delays are release 1.4's, since the fast corner's clock and link
# delays do not follow the period.
source /opt/signoff/sdc.tcl
set spine        [at_mean_arrival clk]
set link_max     400
set link_min     11
set link_min_out 0

set link_inputs  [get_ports {rst_n slot_data[*] tri_valid tri_data[*] mask_req}]
set link_outputs [get_ports {tri_credit mask_valid mask_data[*]}]

set_input_delay  {*}$spine -max $link_max $link_inputs
set_input_delay  {*}$spine -min $link_min $link_inputs
set_output_delay {*}$spine -max $link_max $link_outputs
set_output_delay {*}$spine -min $link_min_out $link_outputs
