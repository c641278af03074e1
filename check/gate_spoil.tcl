# =============================================================================
# gate_spoil.tcl : a final design with known flow gate faults
# =============================================================================

# Writes into SPOILED_DIR a copy of GATE_DB, of GATE_SDC and of the router's
# log and report, with one fault for each item of the flow gate.

set spoiled $env(SPOILED_DIR)
file mkdir $spoiled

read_db $env(GATE_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
# Supply pin without a net
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $pin ne "NULL"} {
    $pin disconnect
    puts "spoiled supply: [$inst getName]/VDD"
    break
  }
}

# Signal net without wires
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  odb::dbWire_destroy [$net getWire]
  puts "spoiled routing: [$net getName]"
  break
}

# Flop without a clock, so that its data pin is unconstrained
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && $pin ne "NULL"} {
    $pin disconnect
    puts "spoiled clock: [$inst getName]/CLK"
    break
  }
}

# Macros turned, moved off the grid and onto a neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] >= 4} {
  lassign $macros turned shifted moved neighbour
  foreach inst [list $turned $shifted $moved] {
    $inst setPlacementStatus PLACED
  }
  $turned setOrient R90
  lassign [$shifted getLocation] x y
  $shifted setLocation [expr {$x + 1}] $y
  $moved setLocation {*}[$neighbour getLocation]
  puts "spoiled macros: [$turned getName] [$shifted getName] [$moved getName]"
}

write_db $spoiled/final.odb

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A port that does not exist, and clock margins that no path can meet
set sdc [open $spoiled/spoiled.sdc w]
puts $sdc "source $env(GATE_SDC)"
puts $sdc {set_input_delay 0 -clock clk [get_ports no_such_port]}
puts $sdc {set_clock_uncertainty -setup 400 [get_clocks clk]}
puts $sdc {set_clock_uncertainty -hold  300 [get_clocks clk]}
close $sdc

# -----------------------------------------------------------------------------
# Router's log and report
# -----------------------------------------------------------------------------
file copy -force $env(GATE_ROUTE_LOG) $spoiled/route.log
set log [open $spoiled/route.log a]
puts $log {[INFO DRT-0199]   Number of violations = 7.}
close $log

set report [open $spoiled/drc.rpt w]
puts $report "violation type: Short"
puts $report "\tsrcs: net1 net2"
puts $report "\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2"
close $report
