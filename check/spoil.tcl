# =============================================================================
# spoil.tcl : a placed design with known floorplan faults
# =============================================================================

# Writes SPOILED_DB from CHECK_DB with three faults that the floorplan check
# must report: a signal pin moved to the wrong edge, a broken scan chain and,
# at the top, a tile turned the wrong way.

read_db $env(CHECK_DB)
set block [ord::get_db_block]

# Pin on the wrong edge
set bterm [$block findBTerm "scan_out\[0\]"]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 72}] \
  [expr {[$die xMax] / 2 + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

# Broken chain: the first scan flop found loses its scan input
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# Tile turned the wrong way
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

write_db $env(SPOILED_DB)
