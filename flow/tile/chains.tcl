# =============================================================================
# chains.tcl : tile scan chains, four strips of the tile
# =============================================================================

# Flops are split by x into TILE_SCAN_CHAINS strips of equal count; chain c
# covers strip c in a serpentine that starts and ends at the spine edge,
# beside its pins.
set flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [scan_flops $block]]

set chains $env(TILE_SCAN_CHAINS)
set count  [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set left  [lindex [[lindex $strip 0] getLocation] 0]
  set right [lindex [[lindex $strip end] getLocation] 0]
  set column_width [expr {max(1, ($right - $left) / 4 + 1)}]

  set links [lmap inst [serpentine $strip $left $column_width] { flop_link $inst }]
  stitch [$block findBTerm "scan_in\[$chain\]"] $links [$block findBTerm "scan_out\[$chain\]"]
  puts "chain $chain: [llength $links] flops"
}

remove_unloaded_drivers $block
