# =============================================================================
# netlist.tcl : final netlist and extracted parasitics of a level
# =============================================================================

set clock_tree_built 1
source flow/setup.tcl

# Fill and taps have no timing view, so they are taken out of this session's
# copy of the design before the netlist is written.
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]]
      || [string match {TAPCELL*} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
write_spef [file rootname $env(STAGE_OUTPUT)].spef
