# =============================================================================
# finish.tcl : fill, final checks, database and DEF
# =============================================================================

set clock_tree_built 1
set stage_corners    $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl

set reports $env(REPORTS_DIR)

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Router's check
# -----------------------------------------------------------------------------
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.txt

# -----------------------------------------------------------------------------
# Final database and DEF
# -----------------------------------------------------------------------------
# Both are written ahead of the extraction, which drops the router's patches.
write_db  $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports final
report_wire_length -summary > $reports/final_wires.txt
