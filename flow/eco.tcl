# =============================================================================
# eco.tcl : repair round on the extracted, routed design
# =============================================================================

set clock_tree_built 1
set stage_corners    $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl

set reports $env(REPORTS_DIR)
set_routing_layers \
  -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock  $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Timing of the routed wires
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Only changed and moved cells are placed again; their nets are routed anew
# when the incremental session closes.
global_route -start_incremental
repair_limits

# Hold buffers on late paths
# Hold repair pads paths on estimated wires and clocks, and a path can end
# up padded well past the hold margin. Where such a path now misses setup,
# each hold buffer right before its endpoint is taken out while the hold slack
# at the endpoint stays above the margin without it. Input paths into gated
# port registers gain most, since their window is narrow at both corners.
proc trim_hold_buffers {margin} {
  set removed 0
  foreach end [find_timing_paths -path_delay max -slack_max 0 \
                 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    while {1} {
      set net    [get_nets -quiet -of_objects $pin]
      if {$net eq ""} break
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![string match hold* [get_full_name $cell]]} break
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
      set input  [get_pins -of_objects $cell -filter "direction == input"]
      set delay  [expr {[get_property $driver arrival_min] - [get_property $input arrival_min]}]
      set hold   [get_property $pin slack_min]
      if {$hold - $delay - 2.0 < $margin} break
      remove_buffers [list $cell]
      incr removed
      estimate_parasitics -global_routing
    }
  }
  puts "hold buffers taken out on late paths: $removed"
}
trim_hold_buffers $env(HOLD_SLACK_MARGIN)

repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)

# Hold buffers keep the setup margin too: the last round left an input path
# of the top 0.6 ps above zero, which sign-off read 0.4 ps below it.
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN) {*}$hold_repair_options -setup_margin $env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route \
  -output_drc           $reports/eco_drc.rpt \
  -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/eco_antenna.txt

write_db $env(STAGE_OUTPUT)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports eco
