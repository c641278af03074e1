# =============================================================================
# chains.tcl : top scan chains of the core and the ring
# =============================================================================

# The tile chains are joined in the RTL. Here the top's own flops form
# chains 16 and 17 (clk, west and east by count) and chain 18 (ring_clk).

# The clock port behind a flop, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        return [clock_root $pin]
      }
    }
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [scan_flops $block] {
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks other than clk and ring_clk: [dict keys $domains]"
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

set column_width [ord::microns_to_dbu 10.0]

set core_flops [lsort -command by_x [dict get $domains clk]]
set half       [expr {[llength $core_flops] / 2}]
set chain_plan [list \
  16 [lrange $core_flops 0 [expr {$half - 1}]] \
  17 [lrange $core_flops $half end] \
  18 [lsort -command by_x [dict get $domains ring_clk]]]

foreach {chain flops} $chain_plan {
  set left  [lindex [[lindex $flops 0] getLocation] 0]
  set links [lmap inst [safe_end [serpentine $flops $left $column_width]] { flop_link $inst }]
  stitch [$block findBTerm "scan_in\[$chain\]"] $links [$block findBTerm "scan_out\[$chain\]"]
  puts "chain $chain: [llength $links] flops"
}

remove_unloaded_drivers $block
