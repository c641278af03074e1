# =============================================================================
# reports.tcl : timing, limits, area and Vt reports of a stage
# =============================================================================

# Setup at the slow corner and hold at the fast one, as sign-off judges them
proc stage_reports {stage} {
  set reports $::env(REPORTS_DIR)
  set block   [ord::get_db_block]

  report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold.txt
  free_mode_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  hold_mode_ports
  report_clock_latency -corner slow -digits 1 > $reports/${stage}_clock_slow.txt
  report_clock_latency -corner fast -digits 1 > $reports/${stage}_clock_fast.txt
  report_clock_skew -corner slow -digits 1 >> $reports/${stage}_clock_slow.txt
  report_clock_skew -corner fast -hold -digits 1 >> $reports/${stage}_clock_fast.txt
  report_design_area > $reports/${stage}_area.txt
  hold_buffer_report $stage

  set summary [open $reports/${stage}_summary.txt w]
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s %-3s worst %8.1f ps  total %10.1f ps" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $summary

  # Cells by threshold voltage, taps, fill and endcaps aside
  set vt_count [dict create L 0 SL 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $vt_count]]
  set report [open $reports/${stage}_vt.txt w]
  dict for {vt count} $vt_count {
    puts $report [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts $report [format "all %7d" $cells]
  close $report
}

# -----------------------------------------------------------------------------
# Hold buffers by the kind of path
# -----------------------------------------------------------------------------
# Each hold buffer takes the class of the fast corner's shortest path through
# it: a scan link (from a register or a tile into a scan input), or a path
# from an input port, from a tile's output, from a register to a register or
# to an output port. The scan ports are freed, as for repair, so that the
# scan links are timed.
proc hold_path_class {inst} {
  set path [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -corner fast]
  if {![llength $path]} {
    return "untimed"
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if {[get_property $end is_port]} {
    set end_name [get_full_name $end]
  } else {
    set end_name [get_property $end lib_pin_name]
  }
  if {[get_property $start is_port]} {
    return "input port"
  }
  if {[regexp {^(SI|scan_in.*)$} $end_name]} {
    return "scan link"
  }
  if {[[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} {
    return "tile output"
  }
  if {[get_property $end is_port]} {
    return "output port"
  }
  return "register"
}

proc hold_buffer_report {stage} {
  set counts [dict create]
  free_mode_ports
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr counts [hold_path_class $inst]
    }
  }
  hold_mode_ports
  set report [open $::env(REPORTS_DIR)/${stage}_hold_buffers.txt w]
  set total 0
  foreach class {"scan link" "input port" "tile output" "register" "output port" "untimed"} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts $report [format "%-12s %7d" $class $count]
    incr total $count
  }
  puts $report [format "%-12s %7d" all $total]
  close $report
}
