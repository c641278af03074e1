# =============================================================================
# tile.tcl : functional ECO on the routed tile, new cells in free sites
# =============================================================================

set clock_tree_built 1
set stage_corners    $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl

set reports $env(REPORTS_DIR)
set db      [ord::get_db]
set_routing_layers \
  -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock  $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Edits of the netlist
# -----------------------------------------------------------------------------
proc eco_pin_net {inst pin} {
  set found [$::block findInst $inst]
  if {$found eq "NULL"} {
    error "ECO: no instance $inst"
  }
  return [[$found findITerm $pin] getNet]
}

proc eco_port_net {name} {
  return [[$::block findBTerm $name] getNet]
}

proc eco_add_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  lappend ::eco_cells [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {inst pin net} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_remove_cell {name} {
  lappend ::eco_removed $name
  odb::dbInst_destroy [$::block findInst $name]
}

# Start cells are locked while the new cells are legalized, so that only
# these move; the lock is then lifted again.
proc place_new_cells {} {
  set start_status {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::eco_cells $inst] >= 0} continue
    lappend start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach {inst status} $start_status {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

set eco_cells   {}
set eco_removed {}

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
# The start's paths into the changed registers, for the record
source $env(ECO_EDITS)
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
set changed_pins [get_pins [lmap register $eco_changed_registers {string cat $register /D}]]
report_checks -corner slow -path_delay max -to $changed_pins -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_function_start_cone_setup.txt
report_checks -corner fast -path_delay min -to $changed_pins -group_path_count 5 \
  -digits 1 > $reports/eco_function_start_cone_hold.txt

# Fill goes and comes back at the end.
remove_fillers

global_route -start_incremental
eco_edits

# A new cell starts at the middle of the cells that it connects to: the
# start cells first, then new cells already given a place, over a few
# passes. Each touched net loses its wires, so that the router draws it anew.
set unplaced $eco_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [lsearch -exact $unplaced $neighbour] >= 0} continue
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "ECO: [llength $unplaced] new cells connect to no placed cell"
}

place_new_cells

foreach net $eco_nets_reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc           $reports/eco_function_drc.rpt \
  -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $env(MAX_ROUTING_LAYER)

puts "ECO: [llength $eco_cells] cells added, [llength $eco_removed] removed, [llength $eco_nets_reroute] start nets routed again"

# -----------------------------------------------------------------------------
# Timing of the touched paths
# -----------------------------------------------------------------------------
# Only paths through the new cells changed. Setup repair takes the ends
# under the setup margin, which are theirs alone, since every other end of
# the tile keeps its routed slack; hold is padded at the changed registers'
# pins only, because other ends of the routed tile stand a little under the
# hold margin and are left as released.
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing

set eco_outputs [get_pins -of_objects [get_cells [lmap inst $eco_cells {$inst getName}]] -filter "direction == output"]
set touched_ends {}
foreach pin [get_fanout -from $eco_outputs -endpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    lappend touched_ends $pin
  }
}
puts "ECO: [llength $touched_ends] touched ends"

proc touched_slack {ends side} {
  set worst ""
  foreach pin $ends {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_before [touched_slack $touched_ends max]
set hold_before  [touched_slack $touched_ends min]
puts [format "ECO: touched ends routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set repaired 0
if {$setup_before < $env(SETUP_SLACK_MARGIN) || $hold_before < $env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  if {$setup_before < $env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)
  }
  foreach pin $touched_ends {
    for {set count 0} {$count < 3 && [get_property $pin slack_min] < $env(HOLD_SLACK_MARGIN)} {incr count} {
      set buffer [insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L \
                    -buffer_name eco_hold -net_name eco_hold_net]
      lappend eco_cells [$block findInst [get_full_name $buffer]]
      estimate_parasitics -global_routing
    }
  }
  place_new_cells
  global_route -end_incremental
  detailed_route \
    -output_drc           $reports/eco_function_drc.rpt \
    -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $env(MAX_ROUTING_LAYER)
  extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
  set repaired 1
}
puts [format "ECO: touched ends after repair (%s): setup %.1f ps, hold %.1f ps" \
  [expr {$repaired ? "repaired" : "none needed"}] \
  [touched_slack $touched_ends max] [touched_slack $touched_ends min]]

# Every cell that the repair changed must lie on a touched path
set touched_cells [lmap cell [get_fanin -to $touched_ends -only_cells] {get_full_name $cell}]
set report [open $reports/eco_function_repair.txt w]
set strays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  set before [dict get $masters_before $name]
  set after  [[$inst getMaster] getName]
  if {$before eq $after} continue
  set on_path [expr {[lsearch -exact $touched_cells $name] >= 0}]
  puts $report [format "resized  %-40s %-24s %-24s %s" $name $before $after \
    [expr {$on_path ? "touched path" : "OTHER PATH"}]]
  if {!$on_path} {
    incr strays
  }
}
close $report
if {$strays} {
  error "ECO: the repair changed $strays cells off the touched paths"
}

report_checks -corner slow -path_delay max -through $eco_outputs -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_function_cone_setup.txt
report_checks -corner fast -path_delay min -through $eco_outputs -group_path_count 5 \
  -digits 1 > $reports/eco_function_cone_hold.txt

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

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
stage_reports final
report_wire_length -summary > $reports/final_wires.txt
