# =============================================================================
# synth.tcl : gatesyn script, RTL to gate netlist for one level
# =============================================================================

set_thread_count $env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first library sets the units; the tile's view goes last.
foreach lib [concat $env(SLOW_LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# -----------------------------------------------------------------------------
# Registers and polarity
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its own flop, so that sign-off can pair
# them by name, and each flop stores the value that the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $env(DESIGN_NAME) -include rtl {*}$blackboxes {*}$env(VERILOG_FILES)

read_sdc -read_dir /opt/signoff -read_dir sdc $env(SDC_FILE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The inner stages guide the equivalence check of the netlists.
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

set reports $env(REPORTS_DIR)
report_results                 > $reports/synth_results.txt
report_estimate -path_count 4  > $reports/synth_estimate.txt
report_cell_usage              > $reports/synth_cells.txt
report_checks -path_count 20   > $reports/synth_paths.txt
report_self_check              > $reports/synth_self_check.txt

write_netlist $env(SYNTH_NETLIST)
