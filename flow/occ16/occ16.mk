# =============================================================================
# occ16.mk : the sixteen-tile part, built afresh
# =============================================================================

# Release 1.8's sixteen-tile part takes release 1.7's sources (the frozen
# tree with release 1.2's, 1.4's and 1.7's patches) and release 1.8's, and
# builds both levels from them as the twelve-tile part does. It keeps
# release 1.4's tile outline, pin maps and bumps, so that it is a drop-in
# for releases 1.4 and 1.7.
RELEASE_1_8_PATCHES = eco/occ_ring_generation.patch eco/occ_bin_overlap.patch eco/bench_1_8.patch

OCC16_PATCHES  = $(ECO_PATCHES) $(METAL_PATCHES) $(MEND_PATCHES) $(RELEASE_1_8_PATCHES)
OCC16_SOURCE   = build/eco/source_1_8
OCC16_FLOW_DIR = build/flow/occ16
OCC16_SIGNOFF  = build/signoff/occ16

OCC16_MAKE = $(MAKE) OCC16_BUILD=1 NUM_CORES=6 FLOW_DIR=$(OCC16_FLOW_DIR) SIGNOFF_OUT=$(OCC16_SIGNOFF) \
             TILE_OUTLINE="$(RELEASE_TILE_OUTLINE)" \
             TILE_DESIGN_CONFIG=$(OCC16_SOURCE)/designs/occ_tile.json TOP_DESIGN_CONFIG=$(OCC16_SOURCE)/design.json \
             TILE_SIGNOFF_NAME=occ16_tile TOP_SIGNOFF_NAME=occ16 PENDING_PREFIX=occ16_ \
             IR_REPORTS=$(OCC16_SIGNOFF) HANDOFF_DIR=$(HANDOFF_DIR)/occ16 HANDOFF_EXTRA=spares.csv \
             HANDOFF_PIN_MAP_occ=$(TOP_PIN_MAP) HANDOFF_PIN_MAP_occ_tile=$(TILE_PIN_MAP)

.PHONY: occ16-flow occ16-readme-image

# =============================================================================
# Sources
# =============================================================================
$(eval $(call patch_list,$(OCC16_SOURCE),$(OCC16_PATCHES)))

$(OCC16_SOURCE)/applied: $(OCC16_PATCHES) $(OCC16_SOURCE).patches $(ECO_FROZEN_FILES) flow/eco/source.py
	@$(call part_source,$(OCC16_SOURCE),$(OCC16_PATCHES),release 1.8 at sixteen tiles)
	@touch $@

ifndef OCC16_BUILD
# =============================================================================
# The sixteen-tile part
# =============================================================================
$(eval $(call part_targets,occ16,OCC16))

# Small pictures of the routed top and tile for the README
occ16-readme-image:
	$(OCC16_MAKE) $(OCC16_FLOW_DIR)/occ/final_small.png $(OCC16_FLOW_DIR)/occ_tile/final_small.png
	@mkdir -p doc/images
	cp $(OCC16_FLOW_DIR)/occ/final_small.png doc/images/occ16_layout.png
	cp $(OCC16_FLOW_DIR)/occ_tile/final_small.png doc/images/occ16_tile_layout.png

else
# =============================================================================
# Sixteen-tile build (FLOW_DIR is the part's own folder)
# =============================================================================
$(eval $(call part_build,occ16,$(OCC16_SOURCE),port_hold))

FLOORPLAN_SETTINGS += TILE_OUTLINE

# The top's last repair round keeps the full setup margin for its hold
# buffers, as release 1.1's sixteen-tile top did: with the twelve-tile
# part's 2 ps a buffer behind smp_data[103] left the skid's tail register
# at -3.4 ps of setup in the flow gate (run 28).
$(TOP_DIR)/%: export HOLD_PAD_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Top M8 straps as the 1.5 GHz grade has them: two of each supply in the
# pitch of release 1.4's one, with M9 and the bumps as release 1.4 has them.
# With release 1.4's straps the new top's drop on VSS read 2.07% at
# sign-off against a limit of 2%, at a clock buffer in a short row segment
# of the center column (run 28).
$(TOP_DIR)/%: export TOP_M8_WIDTH   = 1.7
$(TOP_DIR)/%: export TOP_M8_SPACING = 1.0
$(TOP_DIR)/%: export TOP_M8_PITCH   = 5.4
$(TOP_DIR)/%: export TOP_M8_OFFSET  = 2.0

# -----------------------------------------------------------------------------
# Hold at the input ports, one corner a session
# -----------------------------------------------------------------------------
# With both corners in one session the port budgets' reference register is
# chosen for both at once, and before the wires are extracted. On this top
# that read the sample inputs' hold about 5 ps better than sign-off does and
# their setup as much worse: the repair round left two skid entries 2.5 ps
# short of hold at the fast corner, and refused the buffer that clears them,
# which read -0.2 ps of setup there and leaves 4.0 ps at the slow corner
# alone. The fast corner alone lists the ends behind input ports under the
# aim, and the slow corner alone keeps a buffer in front of each where setup
# keeps PORT_HOLD_PAD_SETUP.
$(TOP_DIR)/%: export PORT_HOLD_SLACK = 5
$(TOP_DIR)/%: export PORT_HOLD_CELL  = BUFx2_ASAP7_75t_L

# The flat view counts the port budgets from a tile register, and read the
# sample skid's ends up to 7.7 ps short of this stage's reading (run 29): two
# head entries failed hold there at 5.6 and 5.9 ps here. Ends under 9 ps get
# a buffer where setup allows it. Those above read at least 2.7 ps flat.
# Sign-off read the setup of a padded tail entry 4.3 ps below this stage
# (+1.4 ps against +5.7 ps), so a buffer stays only with 10 ps of setup here.
$(TOP_DIR)/%: export PORT_HOLD_PAD_SLACK = 9
$(TOP_DIR)/%: export PORT_HOLD_PAD_SETUP = 10

# A hold buffer behind an input port also comes out where the slow corner
# alone reads its end short of setup and each end that it reaches keeps the
# aim at the fast corner. A buffer's fast delay is counted as half its slow
# one; the grade's RVT buffers run 2.3 times slower at the slow corner.
$(TOP_DIR)/%: export PORT_HOLD_FAST_SHARE = 0.5

PORT_HOLD_SETTINGS = $(DESIGN_SETTINGS) FAST_LIB_FILES SLOW_MACRO_LIB_FILES FAST_MACRO_LIB_FILES RCX_RULES \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER HOLD_PAD_SETUP_MARGIN \
                     PORT_HOLD_SLACK PORT_HOLD_PAD_SLACK PORT_HOLD_PAD_SETUP PORT_HOLD_CELL PORT_HOLD_FAST_SHARE

$(TOP_DIR)/port_hold.stamp: $(TOP_DIR)/links.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/occ16/port_hold.tcl $<,$(PORT_HOLD_SETTINGS))

$(TOP_DIR)/port_ends.txt: export PORT_HOLD_CORNER = fast
$(TOP_DIR)/port_ends.txt: $(TOP_DIR)/port_hold.stamp
	$(call layout_stage,flow/occ16/port_hold.tcl,$(@D)/links.odb)

$(TOP_DIR)/port_hold.odb: export PORT_HOLD_CORNER = slow
$(TOP_DIR)/port_hold.odb: export PORT_HOLD_ENDS   = $(TOP_DIR)/port_ends.txt
$(TOP_DIR)/port_hold.odb: $(TOP_DIR)/port_ends.txt
	$(call layout_stage,flow/occ16/port_hold.tcl,$(@D)/links.odb)

endif
