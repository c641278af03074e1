# =============================================================================
# window_corner.tcl : sample port's ends timed at one corner
# =============================================================================

set corner      $env(WINDOW_CORNER)
set name        [string toupper $corner]
set corner_libs [concat $env(${name}_LIB_FILES) $env(${name}_MACRO_LIB_FILES)]
set clock_tree_built 1
source flow/setup.tcl

extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]
read_sdc $env(SDC_FILE)

set property [dict get {slow slack_max fast slack_min} $corner]
set out [open $env(WINDOW_SLACKS) w]
foreach pin [concat [get_pins $env(WINDOW_ENDS)] [get_ports -quiet $env(WINDOW_OUTPUTS)]] {
  puts $out "[get_full_name $pin] [get_property $pin $property]"
}
close $out
