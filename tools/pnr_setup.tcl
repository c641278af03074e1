# =============================================================================
# pnr_setup.tcl : laypnr settings for every layout stage
# =============================================================================

# No noise cures: repair would otherwise buffer every net into or over the
# tiles for sharper edges, which no limit asks for. At the top that added
# 13,340 buffers on the global routes and overflowed the spine.
set_signoff_parts -noise_cures 0

# Hold repair mends the ends that miss HOLD_SLACK_MARGIN and pads no others.
# By default it also pads ends that meet the margin narrowly, for coupling
# and variation that no limit asks for: with the chains ordered by clock
# leaf, a tile's routed round still added 229 hold buffers where no end
# missed hold.
set hold_repair_options {-hold_missed_only}
