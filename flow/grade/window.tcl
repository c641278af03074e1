# =============================================================================
# window.tcl : sample port's window on the routed top
# =============================================================================

set clock_tree_built 1
set stage_corners    $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl

set reports $env(REPORTS_DIR)
set_routing_layers \
  -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock  $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

set db       [ord::get_db]

# Branches: name, the data pins of its registers and the outputs that they
# launch. smp_ready is an end of the control branch, with an aim of its own
# (WINDOW_OUTPUT_SLACK).
set branches [list \
  data    {u_dispatch.u_skid.in_q*/D} {} \
  control {u_dispatch.u_skid.pushed_q*/D u_dispatch.u_skid.ready_q*/D u_dispatch.u_skid.port_ready_q*/D} \
          {smp_ready}]

proc end_objects {patterns outputs} {
  set found [get_pins $patterns]
  if {[llength $outputs]} {
    set found [concat $found [get_ports $outputs]]
  }
  return $found
}

# The flow times both corners in one session, where the sample port's ends
# read up to 5 ps apart from sign-off, which times each corner alone. Each
# end's aims are therefore moved by the difference between this session and
# a session of each corner alone on the same layout, read again after each
# routing.
set end_patterns {}
set end_outputs  {}
foreach {name patterns outputs} $branches {
  set end_patterns [concat $end_patterns $patterns]
  set end_outputs  [concat $end_outputs $outputs]
}

proc corner_slacks {{database ""}} {
  set probe $::env(STAGE_OUTPUT).probe.odb
  if {$database eq ""} {
    write_db $probe
  } else {
    file copy -force $database $probe
  }
  set slacks [dict create]
  foreach corner {slow fast} {
    set file $::env(STAGE_OUTPUT).$corner.txt
    set ::env(STAGE_INPUT)    $probe
    set ::env(WINDOW_CORNER)  $corner
    set ::env(WINDOW_ENDS)    $::end_patterns
    set ::env(WINDOW_OUTPUTS) $::end_outputs
    set ::env(WINDOW_SLACKS)  $file
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      flow/grade/window_corner.tcl > $file.log 2>@1
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      dict set slacks $corner [lindex $line 0] [lindex $line 1]
    }
    close $channel
  }
  file delete $probe
  return $slacks
}

# Aims of each end as this session reads it
proc set_aims {} {
  set alone [corner_slacks]
  foreach pin [end_objects $::end_patterns $::end_outputs] {
    set name  [get_full_name $pin]
    set setup [expr {$name in $::end_outputs ? $::env(WINDOW_OUTPUT_SLACK) : $::env(WINDOW_SETUP_SLACK)}]
    set ::setup_aim($name) [expr {$setup + [get_property $pin slack_max] \
                                  - [dict get $alone slow $name]}]
    set ::hold_aim($name)  [expr {$::env(WINDOW_HOLD_SLACK) + [get_property $pin slack_min] \
                                  - [dict get $alone fast $name]}]
  }
  return $alone
}

proc window_report {label alone} {
  set report [open $::reports/window_$label.txt w]
  foreach {name patterns outputs} $::branches {
    set pins  [lmap pin [end_objects $patterns $outputs] { get_full_name $pin }]
    set setup [tcl::mathfunc::min {*}[lmap pin $pins { dict get $alone slow $pin }]]
    set hold  [tcl::mathfunc::min {*}[lmap pin $pins { dict get $alone fast $pin }]]
    set line  [format "%-8s %3d ends, worst setup %.1f ps, worst hold %.1f ps, each corner alone" \
      $name [llength $pins] $setup $hold]
    puts $report $line
    puts "$label: $line"
    foreach pin [lrange [lsort -real -command {apply {{a b} {
        upvar alone alone
        expr {[dict get $alone fast $a] < [dict get $alone fast $b] ? -1 : 1}}}} $pins] 0 2] {
      puts $report [format "  %-45s hold %.1f ps, setup %.1f ps" $pin [dict get $alone fast $pin] [dict get $alone slow $pin]]
    }
  }
  close $report
}

proc route_changes {} {
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route \
    -output_drc           $::reports/window_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER)
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------
# The branches were set on the placement's wires, where the port's hold and
# setup ends read apart from the routed ones. On the extracted layout each
# branch takes one more delay buffer in front of its trunk, of the cell
# among WINDOW_DELAY_CELLS (or none) that leaves its ends the best of their
# worst setup and worst hold slack while its registers stay within
# WINDOW_PORT_SKEW of the mean arrival, judged with the new buffer's short
# nets unextracted, ahead of the hold work below.
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
window_report before [set_aims]

# Sign-off holds every register on a port path within WINDOW_PORT_SKEW of
# the mean arrival at each corner (midway between early and late). A
# branch that leaves one of its registers further off is not taken.
proc branch_skew {patterns} {
  set found [::clock_arrival::sinks clk]
  set names [lmap pin [get_pins [lmap pattern $patterns { string map {/D /CLK} $pattern }]] { get_full_name $pin }]
  set worst 0.0
  foreach corner {slow fast} {
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      if {[get_full_name $pin] in $names} {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
    }
  }
  return $worst
}

proc branch_margin {patterns outputs} {
  set pins  [end_objects $patterns $outputs]
  return [tcl::mathfunc::min {*}[lmap pin $pins {
    set name [get_full_name $pin]
    expr {min([get_property $pin slack_max] - $::setup_aim($name), [get_property $pin slack_min] - $::hold_aim($name))}
  }]]
}

global_route -start_incremental
foreach {name patterns outputs} $branches {
  set trunk [$block findInst skid_${name}_trunk]
  if {$trunk eq "NULL"} {
    error "no trunk of the $name branch"
  }
  set input [[$trunk findITerm A] getNet]
  set net   [odb::dbNet_create $block skid_${name}_window_clk]
  $net setSigType CLOCK
  set delay ""
  set tried [list [list "" [branch_margin $patterns $outputs] [branch_skew $patterns]]]
  foreach cell $env(WINDOW_DELAY_CELLS) {
    if {$delay eq ""} {
      set delay [odb::dbInst_create $block [$db findMaster $cell] skid_${name}_window]
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $net
      [$trunk findITerm A] disconnect
      [$trunk findITerm A] connect $net
      $delay setLocation {*}[$trunk getLocation]
      $delay setPlacementStatus PLACED
    } else {
      replace_cell [get_cells [$delay getName]] $cell
    }
    lappend tried [list $cell [branch_margin $patterns $outputs] [branch_skew $patterns]]
  }

  # The best margin among the cells that keep the skew; the least skew if
  # none does
  set best ""
  foreach entry $tried {
    lassign $entry cell margin skew
    puts [format "%s branch: %s, margin %.1f ps, %.1f ps off the mean" $name \
      [expr {$cell eq "" ? "no delay" : $cell}] $margin $skew]
    if {$skew <= $env(WINDOW_PORT_SKEW) && ($best eq "" || [lindex $best 2] > $env(WINDOW_PORT_SKEW)
                                            || $margin > [lindex $best 1])} {
      set best $entry
    } elseif {$best eq "" || ([lindex $best 2] > $env(WINDOW_PORT_SKEW) && $skew < [lindex $best 2])} {
      set best $entry
    }
  }
  if {[lindex $best 0] eq ""} {
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $input
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  } else {
    replace_cell [get_cells [$delay getName]] [lindex $best 0]
  }
  puts "$name branch: [expr {[lindex $best 0] eq "" ? "no delay" : [lindex $best 0]}]"
}
global_connect
route_changes

# -----------------------------------------------------------------------------
# Drivers and pads at the port's ends
# -----------------------------------------------------------------------------
# Each end is moved along its own trade of setup for hold by the cell that
# drives it, judged on the extracted wires. The driver of an end short of an
# aim takes, among the port buffers of every size and threshold voltage
# (or, for a gate, its own cell at each threshold voltage), the cell that
# leaves the ends it drives the best of their worst setup and hold margins.
# The steps between these cells are 2 to 10 ps at the slow corner. A driver
# whose ends stay short of hold then pads them (pad_driver below). A resized
# driver's wire is routed again, which moves its ends by a few ps, so the
# work is repeated on the new wires, up to WINDOW_ROUNDS rounds, until a
# round changes nothing.
set sizes {BUFx8 BUFx6f BUFx4f BUFx4 BUFx3 BUFx2}

proc candidates {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $cell -> base vt]} {
    return [list $cell]
  }
  if {$base in $::sizes} {
    set found {}
    foreach size $::sizes {
      lappend found ${size}_ASAP7_75t_SL ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R
    }
    return $found
  }
  return [list ${base}_ASAP7_75t_SL ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R]
}

proc margin {pin} {
  set name [get_full_name $pin]
  expr {min([get_property $pin slack_max] - $::setup_aim($name), [get_property $pin slack_min] - $::hold_aim($name))}
}

proc has_aim {pin} {
  info exists ::setup_aim([get_full_name $pin])
}

proc driver_of {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc loads_of {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  concat [get_pins -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]
}

# The port's ends that a cell drives, straight or through one more cell
proc ends_of {cell {depth 2}} {
  set found {}
  foreach load [loads_of $cell] {
    if {[has_aim $load]} {
      lappend found $load
    } elseif {$depth > 1 && [get_ports -quiet [get_full_name $load]] eq ""} {
      set found [concat $found [ends_of [get_cells -of_objects $load] [expr {$depth - 1}]]]
    }
  }
  return $found
}

proc driver_margin {cell} {
  tcl::mathfunc::min {*}[lmap end [ends_of $cell] { margin $end }]
}

# Gives a driver its best cell; returns 1 when it changed. A buffer whose
# ends lie more than two cells on has nothing to weigh and stays as it is.
proc balance {cell} {
  if {![llength [ends_of $cell]]} {
    return 0
  }
  set inst [$::block findInst [get_full_name $cell]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old  [get_property $cell ref_name]
  set best [list $old [driver_margin $cell]]
  foreach candidate [candidates $old] {
    if {$candidate eq $old} continue
    replace_cell $cell $candidate
    set score [driver_margin $cell]
    if {$score > [lindex $best 1]} {
      set best [list $candidate $score]
    }
  }
  replace_cell $cell [lindex $best 0]
  $inst setDoNotTouch $kept
  if {[lindex $best 0] ne $old} {
    puts [format "%s: %s to %s, margin %.1f ps" [get_full_name $cell] $old {*}$best]
    return 1
  }
  return 0
}

proc short_of {pin kind} {
  set name [get_full_name $pin]
  if {$kind eq "hold"} {
    return [expr {[get_property $pin slack_min] < $::hold_aim($name)}]
  }
  return [expr {[get_property $pin slack_max] < $::setup_aim($name)}]
}

# A pad adds about 1.7 times more delay at the slow corner than at the fast
# one, where an end's own trade of setup for hold is about 2.3, so padding
# every end of a driver that is short of hold and making the driver stronger
# again widens their common window. The pads stay only where the driver's
# worst margin grows.
proc pad_driver {cell} {
  set before [driver_margin $cell]
  set old    [get_property $cell ref_name]
  set pads   {}
  foreach end [ends_of $cell] {
    if {[short_of $end hold] && [get_full_name $end] ni $::end_outputs
        && ![string match window_pad* [get_full_name [driver_of $end]]]} {
      lappend pads [insert_buffer -load_pins [list $end] -buffer_cell $::env(WINDOW_PAD_CELL) \
                      -buffer_name window_pad -net_name window_pad_net]
    }
  }
  if {![llength $pads]} {
    return 0
  }
  balance $cell
  if {[driver_margin $cell] > $before} {
    puts [format "%s: %d pads, margin %.1f to %.1f ps" [get_full_name $cell] [llength $pads] $before [driver_margin $cell]]
    return [llength $pads]
  }
  remove_buffers $pads
  set inst [$::block findInst [get_full_name $cell]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $old
  $inst setDoNotTouch $kept
  return 0
}

proc end_work {ends} {
  set changed 0
  set drivers {}
  set done    {}
  foreach pin $ends {
    if {[short_of $pin hold] || [short_of $pin setup]} {
      set cell [driver_of $pin]
      if {[string match window_pad* [get_full_name $cell]]} {
        incr changed [balance $cell]
        set cell [driver_of [get_pins -of_objects $cell -filter "direction == input"]]
      }
      if {[get_full_name $cell] ni $done} {
        lappend drivers $cell
        lappend done [get_full_name $cell]
        incr changed [balance $cell]
      }

      # A gate's own input buffer, such as the valid's port buffer in front
      # of the push and ready gates, serves their window too
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set source [driver_of $input]
        if {$source eq "" || ![string match BUF* [get_property $source ref_name]]} continue
        if {[string match window_pad* [get_full_name $source]] || [get_full_name $source] in $done} continue
        lappend done [get_full_name $source]
        incr changed [balance $source]
      }
    }
  }
  set padded 0
  foreach cell $drivers {
    incr padded [pad_driver $cell]
  }
  return [list $changed $padded]
}

set ends {}
foreach {name patterns outputs} $branches {
  set ends [concat $ends [end_objects $patterns $outputs]]
}

# Worst margin of the port's ends against their aims, each corner alone
proc window_margin {alone} {
  set worst ""
  foreach name [dict keys [dict get $alone slow]] {
    set setup [expr {$name in $::end_outputs ? $::env(WINDOW_OUTPUT_SLACK) : $::env(WINDOW_SETUP_SLACK)}]
    set margin [expr {min([dict get $alone slow $name] - $setup, [dict get $alone fast $name] - $::env(WINDOW_HOLD_SLACK))}]
    if {$worst eq "" || $margin < $worst} {
      set worst $margin
    }
  }
  return $worst
}

# The rounds need not converge, since each routing moves the resized
# drivers' ends again. The layout of the round whose ends stand best against
# their aims is kept.
set best ""
for {set round 1} {$round <= $env(WINDOW_ROUNDS) + 1} {incr round} {
  extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
  set alone  [set_aims]
  set margin [window_margin $alone]
  window_report round_$round $alone
  puts [format "round %d: worst margin %.1f ps" $round $margin]
  if {$best eq "" || $margin > [lindex $best 1]} {
    check_antennas -report_file $reports/window_antenna.txt
    write_db $env(STAGE_OUTPUT)
    set best [list $round $margin]
  }
  if {$round > $env(WINDOW_ROUNDS)} break
  global_route -start_incremental
  lassign [end_work $ends] changed padded
  puts "round $round: $changed drivers changed, $padded pads"
  if {!$changed && !$padded} break
  route_changes
}
puts [format "kept the layout before round %d, worst margin %.1f ps" {*}$best]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
window_report after [corner_slacks $env(STAGE_OUTPUT)]
