# =============================================================================
# route.tcl : global route, repair, antennas and detailed route
# =============================================================================

set clock_tree_built 1
set stage_corners    $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl

set reports $env(REPORTS_DIR)
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Clock nets keep to the upper layers, on which the tree was estimated.
set_routing_layers \
  -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock  $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTING_ADJUSTMENT)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
stage_reports global_route

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)
# Hold buffers keep the setup margin, as in the repair round: at the top's
# sample port, hold repair here had taken the skid's head entries from
# +0.5 ps after the tree to -8.0 ps of setup.
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN) {*}$hold_repair_options -setup_margin $env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit has no diode cell, so the repair may only bridge to an upper layer.
check_antennas -report_file $reports/route_antenna_global.txt
repair_antennas -jumper_only

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $env(MAX_ROUTING_LAYER) \
  -verbose 1

check_antennas -report_file $reports/route_antenna.txt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
stage_reports route
report_wire_length -summary > $reports/route_wires.txt

write_db $env(STAGE_OUTPUT)
