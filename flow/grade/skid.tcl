# =============================================================================
# skid.tcl : sample port's buffers and registers before the tree
# =============================================================================

source flow/setup.tcl

# The sample port's window is set at the slow corner by the setup time of
# the skid's flops, which synthesis maps to RVT. An LVT scan flop of the same
# footprint takes about 8 ps less setup there and holds alike at the fast
# corner. The triangle port's skid takes the same, since its valid reaches
# the ready flop through four gates of its 310 ps.
set db      [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match u_dispatch.u_skid.* [$inst getName]] && ![string match u_tri_path.u_skid.* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regsub {^(SDFH[^_]*_ASAP7_75t)_(R|SL)$} $master {\1_L} target]} continue
  $inst swapMaster [$db findMaster $target]
  incr swapped
}
puts "skid registers on LVT: $swapped"
if {!$swapped} {
  error "no register of the sample skid found"
}

# Each sample input's buffer stands at its pin. The pin's net is driven from
# outside, and every micron of it slows the pin's edge at the slow corner
# about twice as much as at the fast one. A slot's valid and last bits feed
# three copies each, and their buffers take a stronger cell.
set strong [$db findMaster $env(SKID_FANOUT_BUFFER)]
set moved  0
foreach bterm [$block getBTerms] {
  if {![string match smp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "sample input [$bterm getName] has no port buffer"
  }
  if {[llength [[[$buffer findITerm Y] getNet] getITerms]] > 2} {
    $buffer setDoNotTouch 0
    $buffer swapMaster $strong
    $buffer setDoNotTouch 1
  }
  set box [$bterm getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "sample input buffers at their pins: $moved"
detailed_placement
check_placement -verbose

write_db $env(STAGE_OUTPUT)
