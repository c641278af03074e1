# =============================================================================
# targets_spoil.tcl : routed tile with its cell area inflated
# =============================================================================

# Writes SPOILED_DB from TARGETS_DB with placed buffers that add a tenth of
# the core area, which the utilization target must fail on.

read_db $env(TARGETS_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core   [$block getCoreArea]

set added 0.0
set target [expr {0.10 * [$core dx] * double([$core dy])}]
for {set index 0} {$added < $target} {incr index} {
  set inst [odb::dbInst_create $block $master spoil_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set added [expr {$added + [$master getWidth] * double([$master getHeight])}]
}
puts "$index buffers added"

write_db $env(SPOILED_DB)
