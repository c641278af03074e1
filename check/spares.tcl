# =============================================================================
# spares.tcl : spare cells of a level against their plan
# =============================================================================

# Reads CHECK_DB (the final database of CHECK_LEVEL, tile or top) and the
# level's plan, and prints one line per item; any FAIL line, or an error,
# ends with exit status 1. With CHECK_START_DEF and CHECK_DEF it also
# compares the wires of every start net. With CHECK_SPARE_MAP, the table of
# a change made with the spares, the pins that the map names must be on its
# nets, those nets are the only start nets whose wires change, and every
# other spare pin stays tied or open.

set level    $env(CHECK_LEVEL)
set failures 0

read_db $env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/$level/spares.tcl

proc result {ok name detail} {
  puts [format "%s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Spare map
# -----------------------------------------------------------------------------
# Pins that the map joins, by instance/pin, and the nets that it changes
set mapped   {}
set map_nets {}
if {[info exists env(CHECK_SPARE_MAP)]} {
    set channel [open $env(CHECK_SPARE_MAP)]
  set header  [split [gets $channel] ,]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set values [split $line ,]
    if {[llength $values] != [llength $header]} {
      error "spare map row with [llength $values] fields, not [llength $header]: $line"
    }
    set row [dict create]
    foreach key $header value $values {
      dict set row $key $value
    }
    dict set mapped "[dict get $row instance]/[dict get $row pin]" [dict get $row net]
    lappend map_nets [dict get $row net]
    if {[dict get $row start_net] ne ""} {
      lappend map_nets [dict get $row start_net]
    }
  }
  close $channel
  set map_nets [lsort -unique $map_nets]
  if {[dict size $mapped] == 0} {
    error "empty spare map $env(CHECK_SPARE_MAP)"
  }

  set wrong {}
  set used  {}
  dict for {pin name} $mapped {
    lassign [split $pin /] inst_name pin_name
    set inst  [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    set net   [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getName] ne $name} {
      lappend wrong $pin
    }
    if {[string match spare_* $inst_name]} {
      lappend used $inst_name
    }
  }
  set used [lsort -unique $used]
  result [expr {[llength $wrong] == 0}] map \
    "[dict size $mapped] pins of the spare map, [llength $used] spares used, [llength $wrong] pins off their nets [lrange $wrong 0 3]"
}

# -----------------------------------------------------------------------------
# Spares by cluster
# -----------------------------------------------------------------------------
set clusters [spare_clusters $block]
set points   {}
foreach cluster $clusters {
  lassign $cluster name x y
  dict set points $name [list $x $y]
}

set members {}
set strays  {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(tie_[a-z]+|[0-9]+)$} [$inst getName] -> cluster]} continue
  if {![dict exists $points $cluster]} {
    lappend strays [$inst getName]
    continue
  }
  dict lappend members $cluster $inst
}
set cells_per_cluster [llength $spare_ties]
foreach {cell count} $spare_mix {
  incr cells_per_cluster $count
}
set total 0
foreach name [dict keys $members] {
  incr total [llength [dict get $members $name]]
}
result [expr {[llength $strays] == 0 && [dict size $members] == [llength $clusters]}] clusters \
  "[dict size $members] of [llength $clusters] planned clusters hold spares, [llength $strays] spares outside the plan [lrange $strays 0 3]"

# Count by cell in each cluster
set wrong {}
dict for {name cells} $members {
  set counts [dict create $spare_tie_cell 0]
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
  }
  set planned [dict create {*}$spare_mix]
  dict incr planned $spare_tie_cell [llength $spare_ties]
  if {[lsort -stride 2 [dict get $counts]] ne [lsort -stride 2 [dict get $planned]]} {
    lappend wrong $name
  }
}
result [expr {[llength $wrong] == 0}] mix \
  "$total spares, $cells_per_cluster a cluster; [llength $wrong] clusters off the planned mix [lrange $wrong 0 3]"

# Each spare near its cluster's point
set far {}
set worst_gate 0
set worst_flop 0
dict for {name cells} $members {
  lassign [dict get $points $name] px py
  foreach inst $cells {
    lassign [center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {[[$inst getMaster] isSequential]} {
      set worst_flop [expr {max($worst_flop, $distance)}]
      set limit $spare_flop_spread_um
    } else {
      set worst_gate [expr {max($worst_gate, $distance)}]
      set limit $spare_spread_um
    }
    if {$distance > $limit * $dbu} {
      lappend far "[$inst getName] [um $distance] um"
    }
  }
}
result [expr {[llength $far] == 0}] placement \
  "gates and ties within [um $worst_gate] um of their points (limit $spare_spread_um), flops within [um $worst_flop] um (limit $spare_flop_spread_um) [lrange $far 0 3]"

# -----------------------------------------------------------------------------
# Ties and outputs
# -----------------------------------------------------------------------------
# Every input of a spare is on a tie of its own cluster, and no spare output
# drives anything but the spares' inputs, except for the pins that the spare
# map joins.
set untied {}
set loaded {}
set inputs 0
dict for {name cells} $members {
  foreach inst $cells {
    set tie [string equal [[$inst getMaster] getName] $spare_tie_cell]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[dict exists $mapped "[$inst getName]/[$mterm getName]"]} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "" || ![string match spare_${name}_tie_* [$driver getName]]} {
          lappend untied "[$inst getName]/[$mterm getName]"
        }
        continue
      }
      if {$net eq "NULL"} continue
      if {!$tie || [llength [$net getBTerms]]} {
        lappend loaded "[$inst getName]/[$mterm getName]"
        continue
      }
      foreach other [$net getITerms] {
        if {[dict exists $mapped "[[$other getInst] getName]/[[$other getMTerm] getName]"]} continue
        if {$other ne $iterm && ![string match spare_${name}_* [[$other getInst] getName]]} {
          lappend loaded "[$inst getName]/[$mterm getName]"
          break
        }
      }
    }
  }
}
result [expr {$inputs > 0 && [llength $untied] == 0}] ties \
  "$inputs spare inputs, [llength $untied] not on a tie of their cluster [lrange $untied 0 3]"
result [expr {[llength $loaded] == 0}] outputs \
  "[llength $loaded] spare outputs loaded [lrange $loaded 0 3]"

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------
set registers 0
set worst     0
set out       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
  incr registers
  lassign [center $inst] x y
  set nearest ""
  dict for {name point} $points {
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $spare_reach_um * $dbu} {
    lappend out [$inst getName]
  }
}
result [expr {$registers > 0 && [llength $out] == 0}] reach \
  "$registers registers, farthest [um $worst] um from a cluster's point (limit $spare_reach_um) [lrange $out 0 3]"

# -----------------------------------------------------------------------------
# Start wires
# -----------------------------------------------------------------------------
# Each start net's routing in the final DEF, statement for statement, as in
# the start's DEF. The last entry loses the section's closing newline, so
# that a net that a change adds after it leaves it as it was.
proc def_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\nNETS " $text]
  set last  [string first "\nEND NETS" $text]
  if {$first < 0 || $last < 0} {
    error "no NETS section in $file"
  }
  set nets {}
  foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $first $last]] \x01] 1 end] {
    dict set nets [lindex [split $entry] 0] [string trimright $entry]
  }
  return $nets
}
if {[info exists env(CHECK_START_DEF)]} {
  set start [def_nets $env(CHECK_START_DEF)]
  set final [def_nets $env(CHECK_DEF)]
  set changed {}
  set expected 0
  dict for {name entry} $start {
    if {[lsearch -exact $map_nets $name] >= 0} {
      incr expected
      continue
    }
    if {![dict exists $final $name] || [dict get $final $name] ne $entry} {
      lappend changed $name
    }
  }
  result [expr {[dict size $start] > 0 && [llength $changed] == 0}] start_wires \
    "[dict size $start] start nets, $expected of them changed by the spare map, [llength $changed] others changed or missing [lrange $changed 0 3]; [dict size $final] nets in the final DEF"
}

if {$failures} {
  puts "SPARES CHECK FAIL: $failures items"
  exit 1
}
puts "SPARES CHECK PASS"
exit 0
