# =============================================================================
# metal.tcl : spare map joined and routed in low metal on a routed level
# =============================================================================

set clock_tree_built 1
set stage_corners    $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl

set reports $env(REPORTS_DIR)
set dbu     [$block getDbUnitsPerMicron]

# The change's highest layer, M3 unless METAL_TOP_LAYER names another
set top_layer [expr {[info exists env(METAL_TOP_LAYER)] ? $env(METAL_TOP_LAYER) : "M3"}]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]

# -----------------------------------------------------------------------------
# Spare map
# -----------------------------------------------------------------------------
# Each row moves one pin from its start net to the net of the change. The
# start net must be the one that the map names, and a new net is made once.
# The fields hold no comma.
set channel [open $env(METAL_MAP)]
set header  [split [gets $channel] ,]
set rows    {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  set values [split $line ,]
  if {[llength $values] != [llength $header]} {
    error "metal: map row with [llength $values] fields, not [llength $header]: $line"
  }
  set row {}
  foreach key $header value $values {
    dict set row $key $value
  }
  lappend rows $row
}
close $channel

set changed {}
set created {}
foreach row $rows {
  set inst [$block findInst [dict get $row instance]]
  if {$inst eq "NULL"} {
    error "metal: no instance [dict get $row instance]"
  }
  if {[[$inst getMaster] getName] ne [dict get $row cell]} {
    error "metal: [dict get $row instance] is [[$inst getMaster] getName], not [dict get $row cell]"
  }
  set iterm [$inst findITerm [dict get $row pin]]
  set start [$iterm getNet]
  set start_name [expr {$start eq "NULL" ? "" : [$start getName]}]
  if {$start_name ne [dict get $row start_net]} {
    error "metal: [dict get $row instance]/[dict get $row pin] is on '$start_name', not '[dict get $row start_net]'"
  }
  set net [$block findNet [dict get $row net]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [dict get $row net]]
    lappend created [dict get $row net]
  }
  if {$start_name ne ""} {
    lappend changed $start_name
  }
  lappend changed [dict get $row net]
  if {$start ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}
set changed [lsort -unique $changed]
puts "metal: [llength $rows] pins joined, [llength $created] nets made, [llength $changed] nets changed"

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------
# A changed net is routed again in full, so its start wires must lie at or
# below the change's highest layer, or the change would reach a mask that it
# must keep.
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set report [open $reports/metal_nets.txt w]
foreach name $changed {
  set net  [$block findNet $name]
  set wire [$net getWire]
  set pins [llength [$net getITerms]]
  set high {}
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getRoutingLevel] > $top_level} {
          lappend high [$layer getName]
        }
      }
    }
  }
  set high [lsort -unique $high]
  if {[llength $high]} {
    error "metal: net $name has start wires on [join $high {, }]"
  }
  puts $report [format "%-20s %2d pins  %s" $name $pins [expr {$wire eq "NULL" ? "new" : "routed again"}]]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $report

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------
# Every other net is held as a special net while the changed nets are
# routed: its wire is taken off the net and kept aside, and its shapes stand
# in as special wires. Once routed, each net takes its own wire back.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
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
  lappend held $net $wire [$wire getLength]
  $wire detach
  $net setSpecial
}
puts "metal: [expr {[llength $held] / 3}] start nets held"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-$top_layer
global_route -allow_congestion -congestion_report_file $reports/metal_congestion.rpt
detailed_route \
  -output_drc           $reports/metal_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -verbose 1

set moved 0
foreach {net wire length} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    incr moved
  }
  $wire attach $net
  if {[$wire getLength] != $length} {
    incr moved
  }
}
if {$moved} {
  error "metal: $moved held nets changed while the change was routed"
}

set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "metal: nets left unrouted: $unrouted"
}

# Routed length of each changed net
set report [open $reports/metal_lengths.txt w]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  puts $report [format "%-20s %7.2f um" $name [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]]
}
close $report

# -----------------------------------------------------------------------------
# Checks and final database
# -----------------------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.txt

write_db  $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Worst paths through the new nets at each corner
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports final
report_wire_length -summary > $reports/final_wires.txt
report_checks -through [get_nets $created] -path_delay max -corner slow -fields {capacitance slew fanout} \
  -digits 1 > $reports/metal_paths_slow.txt
report_checks -through [get_nets $created] -path_delay min -corner fast -fields {capacitance slew fanout} \
  -digits 1 > $reports/metal_paths_fast.txt
