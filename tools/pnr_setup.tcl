# =============================================================================
# pnr_setup.tcl : laypnr settings for every layout stage
# =============================================================================

# No noise cures: repair would otherwise buffer every net into or over the
# tiles for sharper edges, which no limit asks for. At the top that added
# 13,340 buffers on the global routes and overflowed the spine.
set_signoff_parts -noise_cures 0
