# =============================================================================
# spares_spoil.tcl : a level with two known faults of its spares
# =============================================================================

# Writes SPOILED_DB from CHECK_DB with an input of one spare left floating
# and one cluster moved 40 um off its point, which the spares check must
# report as ties and placement.

read_db $env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Floating input
# A part that places its spares before the tree marks them and their ties
# against repair, so the marks come off first.
set inst [$block findInst spare_r0c0_02]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    break
  }
}

# Cluster off its point
foreach inst [$block getInsts] {
  if {![string match spare_r1c1_* [$inst getName]]} continue
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + 40 * $dbu}] [$box yMin]
}

write_db $env(SPOILED_DB)
