# =============================================================================
# picture.tcl : boxes of the region that the spare map changed
# =============================================================================

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Spare map
# -----------------------------------------------------------------------------
set channel [open $env(METAL_MAP)]
set header  [split [gets $channel] ,]
set nets    {}
set spares  {}
set cut     {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  set row {}
  foreach key $header value [split $line ,] {
    dict set row $key $value
  }
  foreach key {net start_net} {
    set name [dict get $row $key]
    if {$name ne "" && [lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  set name [dict get $row instance]
  if {[string match spare_* $name]} {
    if {[lsearch -exact $spares $name] < 0} {
      lappend spares $name
    }
  } elseif {[lsearch -exact $cut $name] < 0} {
    lappend cut $name
  }
}
close $channel

# -----------------------------------------------------------------------------
# Registers at the ends
# -----------------------------------------------------------------------------
# Those that drive a changed net, and those that the cut gates drive
set registers {}
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [$iterm isOutputSignal]} {
      lappend registers $inst
    }
  }
}
foreach name $cut {
  foreach output [[$block findInst $name] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
        lappend registers $inst
      }
    }
  }
}
set registers [lsort -unique $registers]

# -----------------------------------------------------------------------------
# Wire shapes of the changed nets
# -----------------------------------------------------------------------------
# A via is kept as its cut box, placed by the via's own box
set wires  {}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set x [expr {[$shape xMin] - [$bbox xMin]}]
      set y [expr {[$shape yMin] - [$bbox yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        lappend wires [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $name]
      }
    } else {
      lappend wires [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] $name]
    }
  }
}
if {$wires eq ""} {
  error "picture: the changed nets have no wires"
}

# -----------------------------------------------------------------------------
# Region
# -----------------------------------------------------------------------------
set margin [expr {round(3.0 * $dbu)}]
lassign [lrange [lindex $wires 0] 1 4] left bottom right top
foreach wire $wires {
  lassign $wire layer x1 y1 x2 y2
  set left   [expr {min($left, $x1)}]
  set bottom [expr {min($bottom, $y1)}]
  set right  [expr {max($right, $x2)}]
  set top    [expr {max($top, $y2)}]
}
set left   [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right  [expr {$right + $margin}]
set top    [expr {$top + $margin}]

# -----------------------------------------------------------------------------
# Box file
# -----------------------------------------------------------------------------
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc put_inst {out class inst} {
  set box [$inst getBBox]
  puts $out "$class [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]"
}

set out [open $env(STAGE_OUTPUT) w]
puts $out "region [um $left] [um $bottom] [um $right] [um $top]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
  put_inst $out cell $inst
}

foreach name $spares {
  put_inst $out spare [$block findInst $name]
}
foreach name $cut {
  put_inst $out cut [$block findInst $name]
}
foreach inst $registers {
  put_inst $out register $inst
}

foreach wire $wires {
  lassign $wire layer x1 y1 x2 y2 name
  puts $out "wire $layer [um $x1] [um $y1] [um $x2] [um $y2] $name"
}
close $out

puts "picture: [llength $nets] nets, [llength $wires] wire shapes, [llength $spares] spares,\
  [llength $cut] cut gates, [llength $registers] registers"
foreach inst $registers {
  puts "picture: register [$inst getName]"
}
