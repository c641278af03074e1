# =============================================================================
# spares.tcl : spare clusters placed, tied and routed on a routed level
# =============================================================================

source flow/setup.tcl
source flow/$env(LEVEL)/spares.tcl

set reports $env(REPORTS_DIR)
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

# Legalizes the cells given, every other cell locked
proc place_cells {cells} {
  set status {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach {inst before} $status {
    $inst setPlacementStatus $before
  }
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
# Fill goes and comes back at the end. Each cluster's cells and ties start
# on its point and are legalized into the free sites nearest it.
remove_fillers

set clusters [spare_clusters $block]
set spares   {}
set report   [open $reports/spares_plan.txt w]

foreach cluster $clusters {
  lassign $cluster name x y
  puts $report [format "cluster %-10s %9.3f %9.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set ties    {}
  set members {}
  foreach group $spare_ties {
    set net [odb::dbNet_create $block spare_${name}_$group]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${name}_tie_$group]
    [$tie findITerm L] connect $net
    dict set ties $group $net
    lappend members $tie
  }

  set index 0
  foreach {cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    set group [lindex $spare_ties 0]
    if {[$master isSequential] && [dict exists $ties flops]} {
      set group flops
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_[format %02d $index]]
      incr index
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect [dict get $ties $group]
        }
      }
      lappend members $inst
    }
  }

  foreach inst $members {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
  lappend spares {*}$members
}
close $report

# A spare flop draws its scan pins and inner nets on M2, across most of its
# row, so it takes the free stretch nearest its point that no M2 wire of the
# start crosses. The other spares have their pins on M1 and are legalized.
set m2      [$tech findLayer M2]
set rows    {}
set taken   {}
set spacing [expr {round(0.1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  dict set taken [$box yMin] {}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Spans taken in each row that a box crosses, widened by the spacing
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
proc take {bottom top x1 x2} {
  set y [expr {$::row_base + (($bottom - $::row_base) / $::row_height) * $::row_height}]
  for {} {$y < $top} {incr y $::row_height} {
    if {[dict exists $::taken $y]} {
      dict lappend ::taken $y [list $x1 $x2]
    }
  }
}

# M2 shapes of the start's wires
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [$via getTopLayer] ne $m2 && [$via getBottomLayer] ne $m2} continue
    } elseif {[$shape getTechLayer] ne $m2} {
      continue
    }
    take [$shape yMin] [$shape yMax] [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]
  }
}

# Cells in place
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# The stretch nearest a point that is wide enough, rows taken by distance
proc free_spot {width px py} {
  set best ""
  set order {}
  dict for {y row} $::rows {
    lappend order [list [expr {abs($y - $py)}] $y]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy y
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set spans [concat [lsort -integer -index 0 [dict get $::taken $y]]]
    foreach segment [dict get $::rows $y] {
      lassign $segment left right orient site
      set edge $left
      foreach span [concat $spans [list [list $right $right]]] {
        lassign $span from to
        set from [expr {min($from, $right)}]
        if {$from - $edge >= $width} {
          set x [expr {min(max($px - $width / 2, $edge), $from - $width)}]
          set x [expr {$left + (($x - $left + $site - 1) / $site) * $site}]
          if {$x + $width <= $from} {
            set distance [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $x $y $orient]
            }
          }
        }
        set edge [expr {max($edge, $to)}]
      }
    }
  }
  return $best
}

proc place_clear {inst px py} {
  set spot [free_spot [[$inst getMaster] getWidth] $px $py]
  if {$spot eq ""} {
    error "spares: no free stretch without M2 for [$inst getName]"
  }
  lassign $spot distance x y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

set flops {}
set point {}
foreach cluster $clusters {
  lassign $cluster name px py
  foreach inst $spares {
    if {![string match spare_${name}_* [$inst getName]]} continue
    dict set point $inst [list $px $py]
    if {[[$inst getMaster] isSequential]} {
      place_clear $inst $px $py
      lappend flops $inst
    }
  }
}

set gates {}
foreach inst $spares {
  if {[lsearch -exact $flops $inst] < 0} {
    lappend gates $inst
  }
}
place_cells $gates
foreach inst $gates {
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
puts "spares: [llength $clusters] clusters, [llength $spares] cells, [llength $flops] flops"

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------
# The router may move any routed wire to make way, so every start net is
# held as a special net while the ties are routed: its wire is taken off
# the net and kept aside, and its shapes stand in as special wires. Once the
# ties are routed, each net takes its own wire back.
proc hold_wires {} {
  set ::held {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [string match spare_* [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via \
        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    }
    lappend ::held $net $wire [$wire getLength]
    $wire detach
    $net setSpecial
  }
}

proc release_wires {} {
  set changed 0
  foreach {net wire length} $::held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr changed
    }
    $wire attach $net
    if {[$wire getLength] != $length} {
      incr changed
    }
  }
  if {$changed} {
    error "spares: $changed start nets changed while the ties were routed"
  }
  return [expr {[llength $::held] / 3}]
}

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------
# The ties stay on M2 and M3, the layers that a change made with the spares
# is planned to take. A spare whose pins or shapes meet a held wire, which
# the router cannot move, goes to the free stretch nearest its point that
# no M2 wire crosses, as the flops do.
set_routing_layers -signal M2-M3
for {set round 1} {1} {incr round} {
  hold_wires
  # Where held wires close a spot, the detailed router tells which spare
  global_route -allow_congestion -congestion_report_file $reports/spares_congestion.rpt
  # A pin that the held wires shut in stops the router, whose log names it
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $reports/spares_drc.rpt \
      -bottom_routing_layer M2 \
      -top_routing_layer    M3 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  set shut_in {}
  foreach {-> name} [regexp -all -inline {No access point for ([^ /]+)/} $log] {
    lappend shut_in $name
  }
  if {$failed && [llength $shut_in] == 0} {
    error $message
  }
  puts "spares: [release_wires] start nets held and released"

  set boxes {}
  if {!$failed} {
    set channel [open $reports/spares_drc.rpt]
    set nets {}
    foreach line [split [read $channel] \n] {
      if {[regexp {srcs: (.*)} $line -> sources]} {
        set nets [regexp -all -inline {net:spare_[^ ]+} $sources]
      }
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] \
                            [lmap net $nets {string range $net 4 end}]]
      }
    }
    close $channel
  }
  puts "spares: round $round, [llength $boxes] violations, [llength $shut_in] pins shut in"
  if {[llength $boxes] == 0 && [llength $shut_in] == 0} break
  if {$round == 30} {
    error "spares: router violations left after $round rounds"
  }

  # The spares under a violation move; where none lies under it, the spare
  # of the violation's tie net nearest to it
  set moved [lmap name $shut_in {$block findInst $name}]
  foreach violation $boxes {
    lassign $violation x1 y1 x2 y2 tie_nets
    set under {}
    foreach inst $spares {
      set box [$inst getBBox]
      if {$x1 <= [$box xMax] && $x2 >= [$box xMin] && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
        lappend under $inst
      }
    }
    if {[llength $under] == 0} {
      set nearest ""
      foreach name $tie_nets {
        foreach iterm [[$block findNet $name] getITerms] {
          set box [[$iterm getInst] getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ($x1 + $x2) / 2) +
                              abs(([$box yMin] + [$box yMax]) / 2 - ($y1 + $y2) / 2)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$iterm getInst]]
          }
        }
      }
      set under [lrange $nearest 1 1]
    }
    lappend moved {*}$under
  }
  set moved [lsort -unique $moved]
  if {[llength $moved] == 0} {
    error "spares: no spare lies under the router's violations"
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    place_clear $inst {*}[dict get $point $inst]
  }
  puts "spares: [llength $moved] cells moved: [lmap inst $moved {$inst getName}]"
}

set unrouted 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "spares: $unrouted tie nets unrouted"
}

# -----------------------------------------------------------------------------
# Fill, checks and final database
# -----------------------------------------------------------------------------
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.txt

write_db  $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def
