# =============================================================================
# cts.tcl : top clock tree changes after the build
# =============================================================================

# The sample skid's clock gates take their clock one stage up the tree, from
# the net that feeds the buffer the tree hung them on. Their registers latch
# the sample inputs, whose window between setup at the slow corner and hold
# at the fast one is narrow, and the tree put these gates late at the fast
# corner: the earlier clock needs fewer hold buffers on the inputs, which
# gains more at the slow corner than the early capture costs.
set early_gates {u_dispatch.u_skid.u_head_gate.u_icg u_dispatch.u_skid.u_tail_gate.u_icg}

proc after_tree {} {
  set block [ord::get_db_block]
  foreach name $::early_gates {
    set gate      [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set net       [$clock_pin getNet]
    set driver    ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "$name is not driven by a tree buffer"
    }
    set up_net [[$driver findITerm A] getNet]
    puts "$name moved from [$net getName] to [$up_net getName]"
    $clock_pin disconnect
    $clock_pin connect $up_net
  }
}
