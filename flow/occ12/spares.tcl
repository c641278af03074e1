# =============================================================================
# spares.tcl : spare clusters placed and tied before the clock tree
# =============================================================================

source flow/setup.tcl
source flow/$env(LEVEL)/spares.tcl

set reports $env(REPORTS_DIR)
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
# The plan of each level (mix, ties, points) is release 1.3's. Each
# cluster's cells start on its point; the placed logic stays where it is
# and the spares are legalized into the free sites nearest their points.
set clusters [spare_clusters $block]
set spares   {}
set point    {}
set report   [open $reports/spares_plan.txt w]

foreach cluster $clusters {
  lassign $cluster name x y
  puts $report [format "cluster %-10s %9.3f %9.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set ties {}
  foreach group $spare_ties {
    set net [odb::dbNet_create $block spare_${name}_$group]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${name}_tie_$group]
    [$tie findITerm L] connect $net
    dict set ties $group $net
    lappend spares $tie
    dict set point $tie [list $x $y]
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
      lappend spares $inst
      dict set point $inst [list $x $y]
    }
  }
}
close $report

foreach inst $spares {
  lassign [dict get $point $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set status {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
  lappend status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach {inst before} $status {
  $inst setPlacementStatus $before
}

# Repair and the tree must leave the spares and their ties as they are. The
# spare flops stay free of the mark, since the tree builder stops on a
# marked flop; their clock pins are tied, so the tree never reaches them.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $clusters] clusters, [llength $spares] cells"

write_db $env(STAGE_OUTPUT)
