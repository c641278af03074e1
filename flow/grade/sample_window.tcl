# =============================================================================
# sample_window.tcl : sample port window of the top, one corner
# =============================================================================

set corner $env(WINDOW_CORNER)
switch $corner {
  slow    { set side max }
  fast    { set side min }
  default { error "WINDOW_CORNER must be slow or fast, not $corner" }
}
set name        [string toupper $corner]
set corner_libs [concat $env(${name}_LIB_FILES) $env(${name}_MACRO_LIB_FILES)]
set clock_tree_built 1
source flow/setup.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# An extraction where one is given, otherwise the placement's estimate
if {[info exists env(WINDOW_SPEF)] && $env(WINDOW_SPEF) ne ""} {
  read_spef $env(WINDOW_SPEF)
  puts "parasitics $env(WINDOW_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
set_propagated_clock [all_clocks]
read_sdc $env(SDC_FILE)

# -----------------------------------------------------------------------------
# Reference and port registers
# -----------------------------------------------------------------------------
set reference [lindex [at_mean_arrival clk] 3]
puts [format "%-6s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]
puts [format "%-6s reference %s early %.1f late %.1f ps" $corner [get_full_name $reference] \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]

proc arrivals {label pattern} {
  set early {}
  set late  {}
  foreach pin [get_pins -quiet $pattern] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late  [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    puts [format "%-6s %-22s no register" $::corner $label]
    return
  }
  puts [format "%-6s %-22s %4d registers, early %.1f to %.1f, late %.1f to %.1f ps" $::corner $label \
    [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
arrivals "skid entries" {u_dispatch.u_skid.head_q*/CLK u_dispatch.u_skid.tail_q*/CLK
                          u_dispatch.u_skid.entry_q*/CLK}
arrivals "port register" {u_dispatch.u_skid.in_q*/CLK}
arrivals "skid ready" {u_dispatch.u_skid.*ready_q*/CLK}
arrivals "skid occupancy" {u_dispatch.u_skid.*_full*/CLK u_dispatch.u_skid.occupied*/CLK
                           u_dispatch.u_skid.full*/CLK u_dispatch.u_skid.read_slot*/CLK}

# -----------------------------------------------------------------------------
# Worst paths of the sample port
# -----------------------------------------------------------------------------
set inputs [get_ports {smp_valid smp_data[*]}]
foreach {label arguments} [list \
    inputs  [list -from $inputs] \
    ready   [list -to [get_ports smp_ready]]] {
  set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-6s %-7s no path" $corner $label]
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-6s %-7s %s slack %.1f ps at %s" $corner $label $side \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  report_checks {*}$arguments -path_delay $side -format full_clock_expanded -digits 1
}
