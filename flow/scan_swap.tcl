# =============================================================================
# scan_swap.tcl : flops swapped for their scan twins
# =============================================================================

source flow/setup.tcl

# -----------------------------------------------------------------------------
# Shift enable
# -----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Each rising-edge flop with QN is rebuilt as the scan flop of the same size
# and Vt, under its own name and with its D, CLK and QN nets. Flops with an
# asynchronous set or clear (the reset synchronizers) have no twin and stay
# as they are. SI is joined when the chains are stitched after the first
# placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} scan_name]} {
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  } elseif {[string match DFF* $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}

puts "scan flops: $swapped"
puts "flops left without scan: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

write_db $env(STAGE_OUTPUT)
