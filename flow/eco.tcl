# =============================================================================
# eco.tcl : repair round on the extracted, routed design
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

# -----------------------------------------------------------------------------
# Timing of the routed wires
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Only changed and moved cells are placed again; their nets are routed anew
# when the incremental session closes.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route \
  -output_drc           $reports/eco_drc.rpt \
  -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/eco_antenna.txt

write_db $env(STAGE_OUTPUT)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
stage_reports eco
