# =============================================================================
# scan_stitch.tcl : scan chains joined by location
# =============================================================================

# A chain is a list of links, each {input_iterm output_iterm}: the SI and QN
# pins of a scan flop, or a tile's scan_in and scan_out pins. The chain runs
# from its scan_in port through the links in order to its scan_out port.

proc flop_link {inst} {
  return [list [$inst findITerm SI] [$inst findITerm QN]]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$bterm getBlock] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc stitch {in_port links out_port} {
  set block [$in_port getBlock]
  set net [port_net $in_port]
  foreach link $links {
    lassign $link input output
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set net [output_net $output]
  }

  # The RTL ties the scan output low; the port now takes the chain's end
  # through a buffer of its own, so that no flop drives a pin.
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
  }
  set name   [string map {[ _ ] {}} [$out_port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] ${name}_buffer]
  set port   [odb::dbNet_create $block ${name}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  $out_port connect $port
}

# Tie cells, buffers and inverters that drove the scan links now drive
# nothing.
proc remove_unloaded_drivers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $name] || [$inst isDoNotTouch]} continue
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Flops in serpentine order over columns of the given width from left: up the first
# column, down the next, so that an even count of columns ends where it
# started, at the spine edge.
proc serpentine {flops left column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $left) / $column_width)}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A chain must not end on the first stage of a synchronizer, whose input is
# asynchronous to the chain's clock; such a flop moves to the chain's start.
proc safe_end {flops} {
  set last [lindex $flops end]
  if {[string match {*sync*stage_q\[0\]*} [$last getName]]} {
    return [linsert [lrange $flops 0 end-1] 0 $last]
  }
  return $flops
}

proc scan_flops {block} {
  return [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }]
}
