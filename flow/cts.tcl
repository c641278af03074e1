# =============================================================================
# cts.tcl : clock tree and timing repair with the tree's port budgets
# =============================================================================

set stage_corners $env(CORNERS)
source flow/setup.tcl
source flow/reports.tcl
source flow/repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on a low-resistance upper layer, where routing
# takes them; the platform's own clock estimate is for the thin layers. The
# clock gates of the RTL and the tree's buffers are freed for the tree alone,
# so that it can size the gates for their loads, which keeps the gated
# branches one stage short.
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
set tree_cells [get_lib_cells -quiet -filter "dont_use==1" \
  [concat $env(CLOCK_GATE_CELLS) $env(CTS_BUF_LIST) $env(CTS_ROOT_BUF)]]
unset_dont_use $tree_cells

# Level settings of the tree
set cts_options {}
if {[file exists flow/$env(LEVEL)/cts.tcl]} {
  source flow/$env(LEVEL)/cts.tcl
}

clock_tree_synthesis \
  -buf_list             $env(CTS_BUF_LIST) \
  -root_buf             $env(CTS_ROOT_BUF) \
  -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
  -max_slew             $env(CTS_MAX_SLEW) \
  -max_skew             $env(CTS_MAX_SKEW) \
  {*}$cts_options

set_dont_use $tree_cells

# A level may give the nets from its clock pin to the tree's roots a wide
# rule of its own (trunk_nets, trunk_width, trunk_spacing). From an ideal
# edge at the pin, the wire's resistance alone sets the roots' edge.
if {[info exists trunk_nets]} {
  create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
}

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
source flow/scan_stitch.tcl
source flow/scan_restitch.tcl

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again.
set clock_tree_built 1
read_sdc $env(SDC_FILE)

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN) {*}$hold_repair_options
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
stage_reports cts

write_db $env(STAGE_OUTPUT)
