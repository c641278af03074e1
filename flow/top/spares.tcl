# =============================================================================
# spares.tcl : spare cell plan of the top
# =============================================================================

# Cells of one cluster, by cell and count. The top bars SLVT inverters and
# buffers, so its one fast gate is a NAND2.
set spare_mix {
  INVx2_ASAP7_75t_R     2
  NAND2x1_ASAP7_75t_R   1
  NAND2x1_ASAP7_75t_SL  1
  NOR2x1_ASAP7_75t_R    1
  AOI21x1_ASAP7_75t_R   1
  OAI21x1_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R    1
  SDFHx1_ASAP7_75t_R    1
}

# One tie cell for every input of a cluster
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties     {cells}

set spare_reach_um  25.0
set spare_spread_um 15.0

# A spare flop draws on M2 and takes the nearest stretch of its row that no
# M2 wire crosses, which in a busy region can lie farther from the point
set spare_flop_spread_um 30.0

# -----------------------------------------------------------------------------
# Cluster points
# -----------------------------------------------------------------------------
# The logic regions lie between the tiles: the spine between the two rows
# and the center column between the west and east halves, whose south end
# holds the ring. The spine takes two rows of 15 points, a quarter of its
# height from each edge; each half of the center column takes five points
# on its middle line. A point with no register within reach is left out.
set spare_spine_columns 15
set spare_column_points 5

proc spare_clusters {block} {
  set core [$block getCoreArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getBBox]
    }
  }
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set spine_bottom [$core yMin]
  set spine_top    [$core yMax]
  set column_left  [$core xMin]
  set column_right [$core xMax]
  foreach box $tiles {
    if {[$box yMax] <= $middle_y} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    if {[$box xMax] <= $middle_x} {
      set column_left [expr {max($column_left, [$box xMax])}]
    } else {
      set column_right [expr {min($column_right, [$box xMin])}]
    }
  }

  set points {}
  set pitch [expr {([$core xMax] - [$core xMin]) / double($::spare_spine_columns)}]
  set quarter [expr {($spine_top - $spine_bottom) / 4.0}]
  for {set column 0} {$column < $::spare_spine_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch)}]
    lappend points [list spine_s[format %02d $column] $x [expr {round($spine_bottom + $quarter)}]]
    lappend points [list spine_n[format %02d $column] $x [expr {round($spine_top - $quarter)}]]
  }
  set x [expr {($column_left + $column_right) / 2}]
  foreach {half low high} [list north $spine_top [$core yMax] south [$core yMin] $spine_bottom] {
    set step [expr {($high - $low) / double($::spare_column_points)}]
    for {set point 0} {$point < $::spare_column_points} {incr point} {
      lappend points [list ${half}_$point $x [expr {round($low + ($point + 0.5) * $step)}]]
    }
  }

  # Registers of the start design only
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set reach [expr {round($::spare_reach_um * [$block getDbUnitsPerMicron])}]
  set clusters {}
  foreach point $points {
    lassign $point name px py
    foreach {x y} $registers {
      if {abs($x - $px) + abs($y - $py) <= $reach} {
        lappend clusters $point
        break
      }
    }
  }
  return $clusters
}
