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
set branches [list \
  data    1 {u_dispatch.u_skid.in_q*/D} \
  control 1 {u_dispatch.u_skid.pushed_q*/D u_dispatch.u_skid.ready_q*/D u_dispatch.u_skid.port_ready_q*/D}]

# The flow times both corners in one session, where the sample port's ends
# read up to 5 ps apart from sign-off, which times each corner alone. Each
# end's aims are therefore moved by the difference between this session and
# a session of each corner alone on the same layout, read again after each
# routing.
set end_patterns {u_dispatch.u_skid.in_q*/D u_dispatch.u_skid.pushed_q*/D u_dispatch.u_skid.ready_q*/D
                  u_dispatch.u_skid.port_ready_q*/D}

proc corner_slacks {} {
  set probe $::env(STAGE_OUTPUT).probe.odb
  write_db $probe
  set slacks [dict create]
  foreach corner {slow fast} {
    set file $::env(STAGE_OUTPUT).$corner.txt
    set ::env(STAGE_INPUT)    $probe
    set ::env(WINDOW_CORNER)  $corner
    set ::env(WINDOW_ENDS)    $::end_patterns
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
  foreach pin [get_pins $::end_patterns] {
    set name [get_full_name $pin]
    set ::setup_aim($name) [expr {$::env(WINDOW_SETUP_SLACK) + [get_property $pin slack_max] \
                                  - [dict get $alone slow $name]}]
    set ::hold_aim($name)  [expr {$::env(WINDOW_HOLD_SLACK) + [get_property $pin slack_min] \
                                  - [dict get $alone fast $name]}]
  }
  return $alone
}

proc window_report {label alone} {
  set report [open $::reports/window_$label.txt w]
  foreach {name delays patterns} $::branches {
    set pins  [lmap pin [get_pins $patterns] { get_full_name $pin }]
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
# worst setup and worst hold slack, judged with the new buffer's short nets
# unextracted, ahead of the hold work below.
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
window_report before [set_aims]

proc branch_margin {patterns} {
  set pins  [get_pins $patterns]
  return [tcl::mathfunc::min {*}[lmap pin $pins {
    set name [get_full_name $pin]
    expr {min([get_property $pin slack_max] - $::setup_aim($name), [get_property $pin slack_min] - $::hold_aim($name))}
  }]]
}

global_route -start_incremental
foreach {name delays patterns} $branches {
  set trunk [$block findInst skid_${name}_trunk]
  if {$trunk eq "NULL"} {
    error "no trunk of the $name branch"
  }
  set input [[$trunk findITerm A] getNet]
  set net   [odb::dbNet_create $block skid_${name}_window_clk]
  $net setSigType CLOCK
  set delay ""
  set best  [list "" [branch_margin $patterns]]
  puts [format "%s branch: no delay, margin %.1f ps" $name [lindex $best 1]]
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
    set margin [branch_margin $patterns]
    puts [format "%s branch: %s, margin %.1f ps" $name $cell $margin]
    if {$margin > [lindex $best 1]} {
      set best [list $cell $margin]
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
# Hold at the port's ends
# -----------------------------------------------------------------------------
# Ends under WINDOW_HOLD_SLACK take buffers at their pins where setup keeps
# WINDOW_SETUP_SLACK, judged on the extracted wires.
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
window_report branches [set_aims]

global_route -start_incremental
set ends {}
foreach {name delays patterns} $branches {
  set ends [concat $ends [get_pins $patterns]]
}

# A hold buffer adds some 12 ps at the fast corner, and most ends short of
# the aim miss it by a few. The cell that drives each such end is first made
# weaker, one step at a time, while every end that it drives keeps its setup
# aim: a port buffer one size smaller, any other cell one threshold voltage
# higher, each of which adds 2 to 4 ps there.
set sizes {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L
           BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

proc weaker {cell} {
  set index [lsearch -exact $::sizes $cell]
  if {$index >= 0} {
    return [lindex $::sizes [expr {$index + 1}]]
  }
  if {[regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} next]} {
    return $next
  }
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} next]} {
    return $next
  }
  return ""
}

set resized 0
foreach pin $ends {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell   [get_cells -of_objects $driver]
  set loads  [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  set inst   [$block findInst [get_full_name $cell]]
  set kept   [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set name   [get_full_name $pin]
  while {[get_property $pin slack_min] < $hold_aim($name)} {
    set old  [get_property $cell ref_name]
    set next [weaker $old]
    if {$next eq ""} break
    replace_cell $cell $next
    set short 0
    foreach load $loads {
      set load_name [get_full_name $load]
      if {[info exists setup_aim($load_name)] && [get_property $load slack_max] < $setup_aim($load_name)} {
        set short 1
      }
    }
    if {$short} {
      replace_cell $cell $old
      break
    }
    incr resized
  }
  $inst setDoNotTouch $kept
}
puts "drivers made weaker: $resized steps"

# Ends still short take an SLVT buffer at the pin, about half a hold buffer
# at the fast corner, then the hold buffers of the flow.
set padded 0
foreach pin $ends {
  set name [get_full_name $pin]
  if {[get_property $pin slack_min] >= $hold_aim($name)} continue
  set before [get_property $pin slack_min]
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $env(WINDOW_PAD_CELL) \
                -buffer_name window_pad -net_name window_pad_net]
  if {[get_property $pin slack_max] < $setup_aim($name) || [get_property $pin slack_min] <= $before} {
    remove_buffers [list $buffer]
    continue
  }
  incr padded
}
puts "small buffers at end pins: $padded"
route_changes
check_antennas -report_file $reports/window_antenna.txt

write_db $env(STAGE_OUTPUT)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
window_report after [corner_slacks]
stage_reports window
