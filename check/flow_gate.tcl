# =============================================================================
# flow_gate.tcl : final database against the flow's exit criteria
# =============================================================================

set name      $env(GATE_NAME)
set mode      $env(GATE_MODE)
set failures  0

proc result {state item detail} {
  puts [format "%-5s %-14s %s" $state $item $detail]
  if {$state eq "FAIL"} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "FLOW GATE FAIL ($::name, $::mode, $::failures items)"
    exit 1
  }
  puts "FLOW GATE PASS ($::name, $::mode)"
  exit 0
}

# -----------------------------------------------------------------------------
# Open slack items
# -----------------------------------------------------------------------------
# A slack miss is excused only by a row of signoff/pending whose key is a
# sign-off slack key (NAME:slack or NAME:slack:ITEM, with * in NAME and ITEM),
# never by its reason. No other item of this gate can be excused.
set slack_keys {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {![regexp {^(\S+)} $line -> key] || [string match #* $key]} continue
  set parts [split $key :]
  if {[llength $parts] >= 2 && [lindex $parts 1] eq "slack"} {
    lappend slack_keys [list [lindex $parts 0] [join [lrange $parts 2 end] :]]
  }
}
close $pending

proc slack_open {item} {
  foreach key $::slack_keys {
    lassign $key key_name key_item
    if {[string match $key_name $::name]
        && ($key_item eq "" || [string match $key_item $item])} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------
read_db $env(GATE_DB)
set block [ord::get_db_block]

# Sign-off loads one corner a session, and so does the gate when GATE_CORNER
# names one: with both loaded, the port budgets' reference register and the
# clock latencies mix the corners, and the top's sample inputs read 2.4 ps
# worse than sign-off reads them.
if {[info exists env(GATE_CORNER)] && $env(GATE_CORNER) ne ""} {
  set gate_corners $env(GATE_CORNER)
} else {
  set gate_corners {slow fast}
}
define_corners {*}$gate_corners
foreach corner $gate_corners {
  set corner_name [string toupper $corner]
  foreach lib [concat $env(${corner_name}_LIB_FILES) $env(${corner_name}_MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every warning of the timer while the file is read counts, so a name that
# matches nothing fails the gate. The timing graph is built first, so that
# the libraries' own warnings on linking are printed but not counted.
tee -variable graph_text -quiet {report_checks}
puts -nonewline $graph_text

# The wires are extracted before the constraints are read, as sign-off does,
# because the port budgets' reference register is chosen from the clock
# arrivals when they are read: chosen on unextracted wires, it read the
# 1.5 GHz grade's sample inputs up to 5 ps apart from sign-off.
source $env(SET_RC_TCL)
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing

set clock_tree_built 1
set sdc_text ""
if {[catch {tee -variable sdc_text -quiet "read_sdc $env(GATE_SDC)"} message]} {
  result FAIL sdc "$env(GATE_SDC) stops: $message"
} else {
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_text]
  if {[llength $warnings]} {
    result FAIL sdc "$env(GATE_SDC): [llength $warnings] warnings"
    foreach line [lrange $warnings 0 9] {
      puts "      $line"
    }
  } else {
    result PASS sdc "$env(GATE_SDC) read without a warning"
  }
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
# Notes of the timer are passed by; any other line that is neither the
# count nor a listed endpoint is a fault of its own.
tee -variable setup_text -quiet "check_setup -verbose -unconstrained_endpoints"
set unconstrained 0
set listed        {}
set unread        {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^\s*$|^\[INFO } $line]} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    incr unconstrained $count
  } elseif {[regexp {^\s+(\S+)} $line -> endpoint]} {
    lappend listed $endpoint
  } else {
    lappend unread $line
  }
}
if {[llength $unread]} {
  result FAIL unconstrained "unread report lines: [lrange $unread 0 2]"
} elseif {$unconstrained || [llength $listed]} {
  result FAIL unconstrained "$unconstrained endpoints"
  foreach endpoint [lrange $listed 0 9] {
    puts "      $endpoint"
  }
} else {
  result PASS unconstrained "every endpoint is timed"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Setup and recovery at the slow corner, hold and removal at the fast one.
# Items are named as sign-off names them (setup/func/SS), so that the keys
# of signoff/pending apply unchanged.
set corner_codes {slow SS fast FF}
foreach {corner side} {slow max fast min} {
  if {$corner ni $gate_corners} continue
  set misses [dict create]
  foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set kind [string map {" " _} [$end check_role]]
    if {[$end is_output_delay]} {
      set kind output_[expr {$side eq "max" ? "setup" : "hold"}]
    }
    set item $kind/$mode/[dict get $corner_codes $corner]
    if {![dict exists $misses $item]} {
      dict set misses $item [list 0 0.0 0.0 ""]
    }
    lassign [dict get $misses $item] count worst total endpoint
    if {$slack < $worst} {
      set worst    $slack
      set endpoint [get_full_name [get_property $end endpoint]]
    }
    dict set misses $item [list [incr count] $worst [expr {$total + $slack}] $endpoint]
  }

  if {![dict size $misses]} {
    result PASS slack "no $side path misses at the $corner corner"
  }
  dict for {item miss} $misses {
    lassign $miss count worst total endpoint
    set detail [format "%s: %d endpoints, worst %.1f ps (%s), total %.1f ps" \
      $item $count $worst $endpoint $total]
    if {[slack_open $item]} {
      result OPEN slack "$detail; listed in signoff/pending"
    } else {
      result FAIL slack $detail
    }
  }
}

# The layout items are judged once for each level, in its first mode.
if {!$env(GATE_LAYOUT)} {
  finish
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# A macro sits on the site and row grid of the core rows, in a row
# orientation or its mirror, inside the core and clear of every other macro.
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
lassign [[lindex $rows 0] getOrigin] grid_x grid_y
foreach row $rows {
  set grid_y [expr {min($grid_y, [lindex [$row getOrigin] 1])}]
}
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set core        [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {![llength $macros]} {
  result N/A macros "no macros at this level"
} else {
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {![$inst isPlaced]} {
      lappend faults [string tolower [$inst getPlacementStatus]]
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults [$inst getOrient]
    }
    if {([$box xMin] - $grid_x) % $site_width || ([$box yMin] - $grid_y) % $row_height} {
      lappend faults "off the grid at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    if {[llength $faults]} {
      lappend illegal "[$inst getName]: [join $faults {, }]"
    }
  }
  if {[llength $illegal]} {
    result FAIL macros "[llength $illegal] of [llength $macros] illegal"
    foreach line [lrange $illegal 0 9] {
      puts "      $line"
    }
  } else {
    result PASS macros "[llength $macros] on the rows' grid, none overlapping"
  }
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$supply_pins == 0} {
  result FAIL supply "no power or ground pin found"
} elseif {[llength $unconnected]} {
  result FAIL supply "[llength $unconnected] of $supply_pins power and ground pins without a supply net"
  foreach pin [lrange $unconnected 0 9] {
    puts "      $pin"
  }
} else {
  result PASS supply "$supply_pins power and ground pins on supply nets"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted]} {
  result FAIL unrouted "[llength $unrouted] nets without wires"
  foreach net [lrange $unrouted 0 9] {
    puts "      $net"
  }
} else {
  result PASS unrouted "$routed nets routed"
}

# The router's own count after its last iteration, then its reports
set route_log [open $env(GATE_ROUTE_LOG)]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $route_log]]
close $route_log
if {![llength $counts]} {
  result FAIL router_drc "no violation count in $env(GATE_ROUTE_LOG)"
} elseif {[lindex $counts end] != 0} {
  result FAIL router_drc "[lindex $counts end] violations after the final detailed route"
} else {
  result PASS router_drc "0 violations after the final detailed route"
}
foreach report $env(GATE_DRC_REPORTS) {
  if {![file exists $report]} {
    result FAIL router_drc "$report is missing"
  } elseif {[file size $report]} {
    set text [read [set channel [open $report]]]
    close $channel
    result FAIL router_drc "$report lists [regexp -all -nocase {violation type} $text] violations"
  } else {
    result PASS router_drc "$report is empty"
  }
}

finish
