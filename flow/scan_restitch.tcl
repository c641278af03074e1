# =============================================================================
# scan_restitch.tcl : scan chains reordered by clock leaf after the tree
# =============================================================================

# The chains stitched at placement follow location only, so consecutive
# flops often hang on different leaves of the clock tree, and each such link
# needs hold buffers at the fast corner. Once the tree is built, every chain
# of this level's own flops is refilled in the order of the tree: a leaf's
# flops one after another, the leaves of one branch next to each other, and
# each set of loads by nearest neighbour. Each chain keeps its ports and its
# length, so its polarity stays as it was.

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------
# The cell that drives a net, passing the buffers and inverter pairs that
# repair put in between
proc link_driver {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none {} $inversions]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind] && [$inst findITerm A] ne "NULL"} {
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list iterm $driver $inversions]
  }
}

# A chain traced back from its scan_out port, as a list of flops from
# scan_in, or an empty list where it passes anything but this level's flops
proc traced_chain {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    return {}
  }
  set flops {}
  lassign [link_driver [$port getNet]] kind driver inversions
  while {$kind eq "iterm" && [[$driver getMTerm] getName] eq "QN" && $inversions % 2 == 0} {
    set flop [$driver getInst]
    set flops [linsert $flops 0 $flop]
    lassign [link_driver [[$flop findITerm SI] getNet]] kind driver inversions
  }
  if {$kind ne "port" || [$driver getName] ne "scan_in\[$chain\]" || $inversions % 2} {
    return {}
  }
  return $flops
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The net one stage up the tree from a clock net, or "" at the clock port
proc clock_parent {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [[$pin getNet] getName]
      }
    }
  }
  return ""
}

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Loads of each clock net, as flops and child nets, with the points of the
# flops below each net
proc tree_of {flops} {
  set children [dict create]
  set points   [dict create]
  set roots    {}
  foreach flop $flops {
    set net   [[[$flop findITerm CLK] getNet] getName]
    set point [$flop getLocation]
    dict lappend children $net [list flop $flop]
    dict lappend points $net $point
    while 1 {
      set parent [clock_parent [[ord::get_db_block] findNet $net]]
      if {$parent eq ""} {
        if {$net ni $roots} {
          lappend roots $net
        }
        break
      }
      if {![dict exists $children $parent] || [list net $net] ni [dict get $children $parent]} {
        dict lappend children $parent [list net $net]
      }
      dict lappend points $parent $point
      set net $parent
    }
  }
  return [list $children $points $roots]
}

# Flops below a net, each set of loads visited by nearest neighbour from the
# given position, which moves on to the last flop
proc tree_order {net children points position_name} {
  upvar $position_name position
  set items {}
  foreach child [dict get $children $net] {
    lassign $child kind object
    if {$kind eq "flop"} {
      lappend items [list $child [$object getLocation]]
    } else {
      lappend items [list $child [centre [dict get $points $object]]]
    }
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign [lindex $item 1] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] child point
    set items [lreplace $items $best $best]
    lassign $child kind object
    if {$kind eq "flop"} {
      lappend order $object
      set position $point
    } else {
      lappend order {*}[tree_order $object $children $points position]
    }
  }
  return $order
}

# -----------------------------------------------------------------------------
# Refill
# -----------------------------------------------------------------------------
# The one buffer on a port's net
proc port_buffer {bterm} {
  set cells [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    error "[$bterm getName] has no port buffer of its own"
  }
  return [lindex $cells 0]
}

set chains_by_root [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set flops [traced_chain $block $chain]
  if {![llength $flops]} continue
  lassign [tree_of [lrange $flops 0 0]] children points roots
  dict lappend chains_by_root [lindex $roots 0] [list $chain $flops]
}

dict for {root chains} $chains_by_root {
  set flops {}
  foreach entry $chains {
    lappend flops {*}[lindex $entry 1]
  }
  lassign [tree_of $flops] children points roots
  if {$roots ne [list $root]} {
    error "scan chains of $root reach the clock roots $roots"
  }

  set pin_box  [[lindex [[$block findBTerm "scan_in\[[lindex $chains 0 0]\]"] getBPins] 0] getBBox]
  set position [list [$pin_box xMin] [$pin_box yMin]]
  set order    [tree_order $root $children $points position]
  if {[llength $order] != [llength $flops]} {
    error "tree order of $root holds [llength $order] of [llength $flops] flops"
  }

  set first 0
  foreach entry $chains {
    lassign $entry chain old
    set last     [expr {$first + [llength $old] - 1}]
    set refilled [safe_end [lrange $order $first $last]]
    set first    [expr {$last + 1}]

    # Both ends keep the port buffers that stitching and placement put in
    set in_buffer  [port_buffer [$block findBTerm "scan_in\[$chain\]"]]
    set out_buffer [port_buffer [$block findBTerm "scan_out\[$chain\]"]]
    set net [[$in_buffer findITerm Y] getNet]
    foreach flop $refilled {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [output_net [$flop findITerm QN]]
    }
    $out_buffer setDoNotTouch 0
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $net
    $out_buffer setDoNotTouch 1
    puts "chain $chain: [llength $refilled] flops in clock tree order"
  }
}

remove_unloaded_drivers $block
