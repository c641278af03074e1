# =============================================================================
# eco.tcl : repair round on the extracted, routed design
# =============================================================================

set clock_tree_built 1
set stage_corners    $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl
source flow/hold_pad.tcl

set reports $env(REPORTS_DIR)
set_routing_layers \
  -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock  $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Repair steps
# -----------------------------------------------------------------------------
# Hold buffers on late paths
# Hold repair pads paths on estimated wires and clocks, and a path can end
# up padded well past the hold margin. Where such a path now misses the
# setup margin, the hold buffers along it are taken out, the slowest first,
# while the worst hold slack through each stays above the hold margin
# without it. Input paths into port registers gain most, since their window
# is narrow at both corners: at the sample port three hold buffers in a row
# left 25 ps of hold and 7.8 ps short of setup. A hold buffer that drives
# more than one load is taken out in any case: it delays every branch for
# the one that needs it, and the hold repair below pads the branches that
# then miss, within the setup margin. At the sample port such a buffer in
# front of the skid's two entries took 49 ps of the head entry's setup for
# the tail entry's hold.
proc trim_hold_buffers {hold_margin setup_margin} {
  set removed 0
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin \
                 -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    while {1} {
      set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
      if {[get_property $path slack] >= $setup_margin} break
      set slowest ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {![string match hold* [get_full_name $cell]]} continue
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set delay [expr {[get_property $pin arrival_min] - [get_property $input arrival_min]}]
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        if {$loads < 2 && [get_property $pin slack_min] - $delay - 2.0 < $hold_margin} continue
        if {$slowest eq "" || $delay > [lindex $slowest 1]} {
          set slowest [list $cell $delay]
        }
      }
      if {$slowest eq ""} break
      remove_buffers [list [lindex $slowest 0]]
      incr removed
      estimate_parasitics -global_routing
    }
  }
  puts "hold buffers taken out on late paths: $removed"
}

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------
# The first round times the routed wires as extracted, repairs, places only
# the changed and moved cells again and routes their nets anew when the
# incremental session closes. Its repair judges on global routes, and ends
# that miss hold get a buffer at the pin, kept where setup holds.
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports eco_before

global_route -start_incremental
repair_limits
trim_hold_buffers $env(HOLD_SLACK_MARGIN) $env(SETUP_SLACK_MARGIN)
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)

# Hold buffers keep the setup margin too: the last round left an input path
# of the top 0.6 ps above zero, which sign-off read 0.4 ps below it.
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN) {*}$hold_repair_options -setup_margin $env(SETUP_SLACK_MARGIN)
pad_hold_pins 0 0 1
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route \
  -output_drc           $reports/eco_drc.rpt \
  -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $env(MAX_ROUTING_LAYER)

# The second round reads the first one's routed wires as extracted and pads
# each end still under the hold margin at its pin, within the setup margin
# of the pads (HOLD_PAD_SETUP_MARGIN), judged on those wires: at the top's
# sample port an end that the global routes had put past the 5 ps margin
# read +0.7 ps routed, with 39.5 ps of setup to spare.
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports eco_round_1

global_route -start_incremental
pad_hold_pins $env(HOLD_SLACK_MARGIN) $env(HOLD_PAD_SETUP_MARGIN) 0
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
