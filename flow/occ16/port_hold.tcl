# =============================================================================
# port_hold.tcl : hold at the input ports, one corner a session
# =============================================================================

set_thread_count $env(NUM_CORES)

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------
# The wires are extracted before the constraints are read, as sign-off does,
# so that the port budgets' reference register is the one it chooses.
set corner      $env(PORT_HOLD_CORNER)
set corner_name [string toupper $corner]

read_db $env(STAGE_INPUT)
define_corners $corner
foreach lib [concat $env(${corner_name}_LIB_FILES) $env(${corner_name}_MACRO_LIB_FILES)] {
  read_liberty -corner $corner $lib
}
source $env(SET_RC_TCL)
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing

set clock_tree_built 1
read_sdc $env(SDC_FILE)
set_dont_use [concat $env(DONT_USE_CELLS) $env(LAYOUT_DONT_USE)]
source $env(PNR_SETUP)

# -----------------------------------------------------------------------------
# Ends under the aim, at the fast corner
# -----------------------------------------------------------------------------
# Every end behind an input port is listed with its hold slack, so that the
# slow corner can also judge which hold buffers it may take out.
if {$corner eq "fast"} {
  set ends [open $env(STAGE_OUTPUT) w]
  foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max 1000 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    puts $ends [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $ends
  exit
}

# -----------------------------------------------------------------------------
# Buffers, kept where the slow corner keeps setup
# -----------------------------------------------------------------------------
set reports $env(REPORTS_DIR)
set_routing_layers \
  -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock  $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

set ends [open $env(PORT_HOLD_ENDS)]
set lines [split [string trim [read $ends]] "\n"]
close $ends

set hold_of [dict create]
foreach line $lines {
  lassign $line name hold
  dict set hold_of $name $hold
}

global_route -start_incremental
set report [open $reports/port_hold.txt w]

# Hold buffers on late input paths
# A hold buffer behind an input port comes out where the slow corner alone
# reads the end short of HOLD_PAD_SETUP_MARGIN, and only if every end that
# reaches keeps PORT_HOLD_SLACK of hold at the fast corner without it,
# taking PORT_HOLD_FAST_SHARE of the buffer's slow delay off that corner's
# slack.
set trimmed 0
set late {}
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
                -slack_max $env(HOLD_PAD_SETUP_MARGIN) -group_path_count 10000 -endpoint_path_count 1] {
  lappend late [get_full_name [get_property $path endpoint]]
}
foreach endpoint $late {
  set path [lindex [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to [get_pins $endpoint]] 0]
  if {[get_property $path slack] >= $env(HOLD_PAD_SETUP_MARGIN)} continue
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match hold* [get_full_name $cell]]} continue
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {[get_property $pin arrival_max] - [get_property $input arrival_max]}]
    set safe 1
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name $end]
      if {![dict exists $hold_of $name]
          || [dict get $hold_of $name] - $env(PORT_HOLD_FAST_SHARE) * $delay < $env(PORT_HOLD_SLACK)} {
        set safe 0
        set held [expr {[dict exists $hold_of $name] ? [dict get $hold_of $name] : "unlisted"}]
      }
    }
    if {!$safe} {
      puts $report [format "%-48s setup %6.1f ps, hold buffer %s of %.1f ps kept, hold %s ps at %s" $endpoint \
        [get_property $path slack] [get_full_name $cell] $delay $held $name]
      continue
    }
    puts $report [format "%-48s setup %6.1f ps, hold buffer %s of %.1f ps taken out" $endpoint \
      [get_property $path slack] [get_full_name $cell] $delay]
    remove_buffers [list $cell]
    incr trimmed
    break
  }
}
puts "hold buffers taken out on late input paths: $trimmed"

# Hold buffers on short input paths
# An end under PORT_HOLD_PAD_SLACK gets a buffer where the slow corner keeps
# PORT_HOLD_PAD_SETUP with it.
set padded 0
set under 0
foreach line $lines {
  lassign $line name hold
  if {$hold >= $env(PORT_HOLD_PAD_SLACK)} continue
  incr under
  set pin    [get_pins $name]
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $env(PORT_HOLD_CELL) \
                -buffer_name hold_port -net_name hold_port_net]
  set setup  [get_property $pin slack_max]
  set kept   [expr {$setup >= $env(PORT_HOLD_PAD_SETUP)}]
  puts $report [format "%-48s hold %5.1f ps, setup with a buffer %6.1f ps, %s" $name $hold $setup \
    [expr {$kept ? "kept" : "taken out"}]]
  if {$kept} {
    incr padded
  } else {
    remove_buffers [list $buffer]
  }
}
close $report
puts "port hold buffers: $padded of $under ends"

detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route \
  -output_drc           $reports/port_hold_drc.rpt \
  -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/port_hold_antenna.txt

write_db $env(STAGE_OUTPUT)
