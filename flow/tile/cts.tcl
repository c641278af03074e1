# =============================================================================
# cts.tcl : tile clock tree of three cell stages
# =============================================================================

# The tree builder gives every tile register four cells below the pin, which
# takes the insertion delay over its budget. The tree is therefore built here
# with three: root, tap, then a leaf buffer or a clock gate. The builder only
# keeps it. Gates with more than gate_flops registers sit one stage up, in
# place of a tap, and drive leaf buffers of their own.
set tap_roots   2
set gate_roots  2
set tap_loads   14
set leaf_flops  24
set gate_flops  16
set wide_flops  40
set root_cell   BUFx24_ASAP7_75t_SL
set tap_cell    BUFx24_ASAP7_75t_SL
set leaf_cell   BUFx16f_ASAP7_75t_SL
set gate_cell   ICGx5_ASAP7_75t_SL
set strong_gate ICGx8DC_ASAP7_75t_SL

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clustering
# -----------------------------------------------------------------------------
proc spot {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Recursive halving across the longer side
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs     [lmap point $points {lindex $point 1}]
  set ys     [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $points]
  set low    [expr {$count / 2}]
  set cut    [expr {int(round(double([llength $points]) * $low / $count))}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_points [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Groups of at most limit points, filled to about 85% so that the last points
# are not pushed to a far group. The halving seeds a k-means in which each
# point goes to the nearest centre that still has room.
proc cluster {points limit} {
  if {![llength $points]} {
    return {}
  }
  set count  [expr {int(ceil(double([llength $points]) / (0.85 * $limit)))}]
  set groups [split_points $points $count]
  for {set pass 0} {$pass < 8} {incr pass} {
    set centres [lmap group $groups {mean_point $group}]
    set pairs   {}
    set index   0
    foreach point $points {
      set centre_index 0
      foreach centre $centres {
        lappend pairs [list [expr {abs([lindex $point 1] - [lindex $centre 0]) + \
                                   abs([lindex $point 2] - [lindex $centre 1])}] $index $centre_index]
        incr centre_index
      }
      incr index
    }
    set taken  [lrepeat [llength $points] 0]
    set sizes  [lrepeat [llength $centres] 0]
    set groups [lrepeat [llength $centres] {}]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index centre_index
      if {[lindex $taken $index] || [lindex $sizes $centre_index] >= $limit} continue
      lset taken $index 1
      lset sizes $centre_index [expr {[lindex $sizes $centre_index] + 1}]
      lset groups $centre_index [linsert [lindex $groups $centre_index] end [lindex $points $index]]
    }
    set groups [lmap group $groups {if {[llength $group]} {set group} continue}]
  }
  return $groups
}

# A new cell amid its loads, driving a net named after it. The net takes a
# suffix, because a netlist reader refuses a cell and a wire of one name.
proc drive_group {cell name input_net group} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach point $group {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $net
  }
  lassign [mean_point $group] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins [spot $iterm]
    }
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Clock gates are moved amid their registers, since the placer puts them by
# their enables.
set clock_net [[$block findBTerm clk] getNet]
set plain     {}
set gates     {}
set wide      {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set inst   [$iterm getInst]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    lappend plain [spot $iterm]
    continue
  }
  set flops [register_pins [$output getNet]]
  lassign [mean_point $flops] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  if {[llength $flops] > $gate_flops} {
    lappend wide [spot $iterm]
  } else {
    $inst swapMaster [$db findMaster $gate_cell]
    lappend gates [spot $iterm]
  }
}

# -----------------------------------------------------------------------------
# Leaves behind wide gates
# -----------------------------------------------------------------------------
# A wide gate of up to four leaves keeps the small cell. Its registers skip
# the tap stage, and the slower gate holds them nearer to the others' clock.
# Gates of over 48 registers take leaves of wide_flops.
set leaf_index 0
foreach point $wide {
  set gate   [[lindex $point 0] getInst]
  set output [[$gate findITerm GCLK] getNet]
  set flops  [register_pins $output]
  set groups [cluster $flops [expr {[llength $flops] <= 3 * $gate_flops ? $gate_flops : $wide_flops}]]
  $gate swapMaster [$db findMaster [expr {[llength $groups] <= 4 ? $gate_cell : $strong_gate}]]
  foreach group $groups {
    drive_group $leaf_cell clk_leaf_$leaf_index $output $group
    incr leaf_index
  }
}

# -----------------------------------------------------------------------------
# Leaves, taps and roots
# -----------------------------------------------------------------------------
set leaves {}
foreach group [cluster $plain $leaf_flops] {
  set inst [drive_group $leaf_cell clk_leaf_$leaf_index $clock_net $group]
  lappend leaves [spot [$inst findITerm A]]
  incr leaf_index
}

set tap_index 0
set taps      {}
foreach loads [list $leaves $gates] {
  foreach group [cluster $loads $tap_loads] {
    set inst [drive_group $tap_cell clk_tap_$tap_index $clock_net $group]
    lappend taps [spot [$inst findITerm A]]
    incr tap_index
  }
}

# The pin fans out to roots of the taps and roots of the wide gates. The
# wide gates' registers skip the tap stage, and sharing roots with the taps
# would slow the taps, which clock the latest registers.
set root_index 0
foreach {loads count} [list $taps $tap_roots $wide $gate_roots] {
  foreach group [cluster $loads [expr {int(ceil([llength $loads] / (0.85 * $count)))}]] {
    drive_group $root_cell clk_root_$root_index $clock_net $group
    incr root_index
  }
}

puts "Clock tree: $root_index roots, $tap_index taps, $leaf_index leaves,\
  [llength $wide] gates above leaves, [llength $gates] gates at the registers"

# -----------------------------------------------------------------------------
# Placement and hand-over
# -----------------------------------------------------------------------------
# Repair may size or remove cells that were put in by hand, so they are
# marked. The builder keeps the tree and gives its upper nets their rule.
detailed_placement
set_dont_touch [get_cells {clk_root_* clk_tap_* clk_leaf_*}]
set cts_options {-keep_tree}

# The clock pin's net runs up to 79 um from the spine edge to the roots on
# M5, about 2.2 kOhm at the minimum width, and its edge reached the farthest
# root 14 ps late with a 44 ps slew at the slow corner, a tenth of the
# insertion delay. It takes the width of the grid's own M5 straps, which
# the width table allows, and the wide-metal spacing.
set trunk_nets    {clk}
set trunk_width   {M4 0.12 M5 0.12 M6 0.16}
set trunk_spacing {M4 0.072 M5 0.072 M6 0.096}
