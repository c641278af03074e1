# =============================================================================
# hold_pad.tcl : hold buffers in front of end pins
# =============================================================================

# Where the margins leave no room, repair leaves the end as it is: a sample
# input of the top missed hold by 6.6 ps with 30.4 ps of setup slack, about
# what the smallest hold buffer costs at the slow corner. Each end under
# hold_target gets a buffer in front of its pin, the faster cell first,
# which stays only where setup then keeps setup_target and hold gains:
# up to three in a row. With estimate set, the wires are estimated again
# from the global routes after each buffer; without it the extracted wires
# stand, and the new net from the buffer to its pin has none. Given a list
# of end pins, only those are padded.
proc pad_hold_pins {hold_target setup_target estimate {pins {}}} {
  set padded 0
  if {![llength $pins]} {
    foreach end [find_timing_paths -path_delay min -slack_max $hold_target \
                   -group_path_count 1000 -endpoint_path_count 1] {
      lappend pins [get_property $end endpoint]
    }
  }
  foreach pin $pins {
    for {set count 0} {$count < 3 && [get_property $pin slack_min] < $hold_target} {incr count} {
      set before [get_property $pin slack_min]
      set kept   0
      foreach cell {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
        set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $cell \
                      -buffer_name hold_pin -net_name hold_pin_net]
        if {$estimate} {
          estimate_parasitics -global_routing
        }
        set kept [expr {[get_property $pin slack_max] >= $setup_target && \
                        [get_property $pin slack_min] > $before}]
        puts [format "%s before %s: setup %.1f ps, hold %.1f ps, %s" $cell [get_full_name $pin] \
          [get_property $pin slack_max] [get_property $pin slack_min] [expr {$kept ? "kept" : "taken out"}]]
        if {$kept} break
        remove_buffers [list $buffer]
        if {$estimate} {
          estimate_parasitics -global_routing
        }
      }
      if {!$kept} break
      incr padded
    }
  }
  puts "hold buffers at end pins: $padded"
}
