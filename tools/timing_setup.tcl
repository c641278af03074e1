# =============================================================================
# timing_setup.tcl : laypnr settings for timing-only sessions
# =============================================================================

# Inputs of a gate are timed one by one, as sign-off times each level. The
# joint switching model of laypnr charged 8 to 10 ps a gate on four raster
# gates of every tile in the flat session (25.7 ps on u_raster.row_q[49],
# run 15) and nothing on the same gates, windows and parasitics in the
# tile's own session, so the flat check differed from the levels by the
# model, not by the hierarchy.
set_joint_inputs 0
