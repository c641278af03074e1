# =============================================================================
# spares.tcl : spare cell plan of the tile
# =============================================================================

# Cells of one cluster, by cell and count
set spare_mix {
  INVx2_ASAP7_75t_R     2
  INVx2_ASAP7_75t_SL    1
  BUFx2_ASAP7_75t_R     1
  NAND2x1_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_SL  1
  NOR2x1_ASAP7_75t_R    2
  NOR2x1_ASAP7_75t_SL   1
  AOI21x1_ASAP7_75t_R   1
  OAI21x1_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R    1
  XOR2x2_ASAP7_75t_R    1
  SDFHx1_ASAP7_75t_R    2
}

# One tie cell for the gates of a cluster and one for its flops, so that a
# change that opens a flop's pins leaves the gates' tie net as it is
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties     {gates flops}

# Every register lies within this Manhattan distance of a cluster's point,
# and every gate and tie of a cluster within the spread of it
set spare_reach_um  25.0
set spare_spread_um 15.0

# A spare flop draws on M2 and takes the nearest stretch of its row that no
# M2 wire crosses, which in a busy region can lie farther from the point
set spare_flop_spread_um 30.0

# -----------------------------------------------------------------------------
# Cluster points
# -----------------------------------------------------------------------------
# Three columns and four rows of equal cells over the core. The units share
# the whole core, so the grid follows the core and not a unit; a corner of
# the core lies 19.7 um from its cluster.
set spare_columns 3
set spare_rows    4

proc spare_clusters {block} {
  set core [$block getCoreArea]
  set width  [expr {([$core xMax] - [$core xMin]) / double($::spare_columns)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($::spare_rows)}]
  set clusters {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    for {set column 0} {$column < $::spare_columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $width)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $height)}]
      lappend clusters [list r${row}c${column} $x $y]
    }
  }
  return $clusters
}
