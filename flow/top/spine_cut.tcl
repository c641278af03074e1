# =============================================================================
# spine_cut.tcl : east-west nets at spine cuts against the tracks
# =============================================================================

# Over the tiles the top has only M7, which runs north-south, so every net
# whose pins lie on both sides of a vertical line crosses it in the spine, on
# M4 or M6. The line is tried at each tile edge and at the center column.
source flow/outline.tcl

set die [$block getDieArea]
set cuts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cuts [$box xMin] [$box xMax]
}

set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
    }
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

set tracks [expr {int([um $spine_height] * $tracks_per_um)}]
set report [open $reports/place_spine_cut.txt w]
puts $report [format "spine %.3f um: %d tracks on M4 and M6, %d at a share of %.2f" \
  [um $spine_height] $tracks [expr {int($tracks * $env(SPINE_TRACK_SHARE))}] $env(SPINE_TRACK_SHARE)]
set busiest 0
foreach cut [lsort -integer -unique $cuts] {
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $cut && $cut < [lindex $span 1]} {
      incr crossing
    }
  }
  set busiest [expr {max($busiest, $crossing)}]
  puts $report [format "cut at x %8.3f um: %4d nets, %5.1f%% of the tracks" [um $cut] $crossing [expr {100.0 * $crossing / $tracks}]]
}
puts $report [format "busiest cut: %d nets, %.1f%% of the tracks" $busiest [expr {100.0 * $busiest / $tracks}]]
close $report
