# =============================================================================
# skid_clock.tcl : early clock branches of the sample port's registers
# =============================================================================

source flow/setup.tcl

# The sample port's registers leave the tree's leaves and take branches of
# their own, a buffer at their centroid and leaves below it, tapped higher in
# the tree and brought back by delay buffers to an aim before the mean
# arrival of the level's registers (slow corner, placement's wires). The
# port budgets count from the mean, so the port gains hold at the fast
# corner for a smaller loss of setup at the slow one: the tree stages that a
# branch skips are much wire, whose delay changes little between the
# corners, while a hold buffer costs 2.2 to 2.6 times more at the slow corner
# than it gives at the fast one.
set db         [ord::get_db]
set leaf_cell  [$db findMaster $env(CTS_LEAF_CELL)]
set trunk_cell [$db findMaster $env(CTS_ROOT_BUF)]
set delay_cell [$db findMaster $env(SKID_DELAY_CELL)]
set group_size 40

# Branches: name, aim (ps before the mean), register patterns. The port
# register takes the data; the push and the two ready flops take the port's
# valid through one gate more, so their branch stands nearer the mean.
set branches [list \
  [list data    $env(SKID_EARLINESS)         {u_dispatch.u_skid.in_q*}] \
  [list control $env(SKID_CONTROL_EARLINESS) {u_dispatch.u_skid.pushed_q* u_dispatch.u_skid.ready_q*
                                              u_dispatch.u_skid.port_ready_q*}]]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_y {a b} { expr {[y_of $a] - [y_of $b]} }

proc registers_of {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Mean arrival of every register and the branch's lead on it, on the
# placement's wires at the slow corner
proc earliness {pins} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [list $mean [expr {$mean - $sum / [llength $pins]}]]
}

set clock_tree_built 1
set_propagated_clock [all_clocks]

foreach branch $branches {
  lassign $branch name aim patterns
  set registers [registers_of $patterns]
  if {![llength $registers]} {
    error "no register of the $name branch found"
  }

  # Candidate taps: the nets above the first register's leaf, up to the root
  set taps {}
  set net  [[[lindex $registers 0] findITerm CLK] getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} break
    set net [[$source findITerm A] getNet]
    lappend taps $net
  }
  set taps [lrange $taps 1 end]

  # Trunk at the registers' centroid, and leaves by y below it
  set trunk_net [odb::dbNet_create $block skid_${name}_trunk_clk]
  $trunk_net setSigType CLOCK
  set trunk [odb::dbInst_create $block $trunk_cell skid_${name}_trunk]
  [$trunk findITerm Y] connect $trunk_net
  set x 0
  set y 0
  foreach inst $registers {
    incr x [x_of $inst]
    incr y [y_of $inst]
  }
  $trunk setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $trunk setPlacementStatus PLACED

  set sorted [lsort -command by_y $registers]
  set count  [llength $sorted]
  set size   [expr {int(ceil($count / ceil($count / double($group_size))))}]
  set leaves 0
  for {set first 0} {$first < $count} {incr first $size} {
    set group  [lrange $sorted $first [expr {$first + $size - 1}]]
    set leaf_net [odb::dbNet_create $block skid_${name}_leaf_${leaves}_clk]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $leaf_cell skid_${name}_leaf_$leaves]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach inst $group {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $leaf_net
      incr x [x_of $inst]
      incr y [y_of $inst]
    }
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    incr leaves
  }
  global_connect
  detailed_placement

  # The lowest tap that reaches the aim, passing over any that moves the mean
  # by more than 5 ps (a tap near the root loads the whole tree)
  set pins [get_pins [lmap pattern $patterns { string cat $pattern /CLK }]]
  set chosen ""
  set first_mean ""
  foreach tap $taps {
    [$trunk findITerm A] connect $tap
    lassign [earliness $pins] mean early
    if {$first_mean eq ""} {
      set first_mean $mean
    }
    puts [format "%s: tap %-22s mean %.1f ps, branch %.1f ps before it" $name [$tap getName] $mean $early]
    [$trunk findITerm A] disconnect
    if {abs($mean - $first_mean) <= 5.0 && $early >= $aim} {
      set chosen $tap
      break
    }
  }
  if {$chosen eq ""} {
    error "no tap reaches the $name branch's aim of $aim ps"
  }

  # Delay buffers between the tap and the trunk, one at a time, down to the aim
  set input  $chosen
  set delays 0
  while {1} {
    [$trunk findITerm A] connect $input
    lassign [earliness $pins] mean early
    puts [format "%s: %d delays, branch %.1f ps before the mean" $name $delays $early]
    if {$early < $aim + 6.0} break
    [$trunk findITerm A] disconnect
    set delay_net [odb::dbNet_create $block skid_${name}_delay_${delays}_clk]
    $delay_net setSigType CLOCK
    set delay [odb::dbInst_create $block $delay_cell skid_${name}_delay_$delays]
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $delay_net
    $delay setLocation {*}[$trunk getLocation]
    $delay setPlacementStatus PLACED
    set input $delay_net
    incr delays
  }
  global_connect
  detailed_placement
  puts "$name branch: [llength $registers] registers, $leaves leaves, tap [$chosen getName], $delays delays"
}

check_placement -verbose
write_db $env(STAGE_OUTPUT)
