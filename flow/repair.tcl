# =============================================================================
# repair.tcl : electrical repair with the mode ports free
# =============================================================================

# The constraints hold the scan enable and scan mode constant, which leaves
# the nets behind them without slews, so repair would never buffer their
# trees. They are freed for the repair and then held again by the lines of
# the constraints that set them; reading the whole file again would time the
# port loads wrongly until the next extraction.
proc free_mode_ports {} {
  unset_case_analysis [get_ports $::env(MODE_PORTS)]
}

proc hold_mode_ports {} {
  set constraints [open $::env(SDC_FILE)]
  foreach line [split [read $constraints] "\n"] {
    if {[regexp {^\s*set_case_analysis\s} $line]} {
      uplevel #0 $line
    }
  }
  close $constraints
}

proc repair_limits {} {
  free_mode_ports
  repair_design
  hold_mode_ports
}
