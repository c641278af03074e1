# =============================================================================
# spares.mk : release 1.3, spare cells added to the layouts of release 1.2
# =============================================================================

# The spare build runs this Makefile again on the folder SPARE_FLOW_DIR,
# starting from release 1.2's layouts (SPARE_START) and its patched sources.
SPARE_FLOW_DIR = build/flow/spares
SPARE_SIGNOFF  = build/signoff/spares

SPARE_MAKE = $(MAKE) FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_START=$(ECO_FLOW_DIR) FROZEN_START=$(FLOW_DIR) \
             SIGNOFF_OUT=$(SPARE_SIGNOFF) \
             TILE_DESIGN_CONFIG=$(ECO_SOURCE)/designs/occ_tile.json TOP_DESIGN_CONFIG=$(ECO_SOURCE)/design.json \
             SIGNOFF_NAME_SUFFIX=_spares IR_REPORTS=$(SPARE_SIGNOFF) FLOORPLAN_DB=final.odb \
             HANDOFF_EXTRA=spares.csv

.PHONY: spares spares-flow spares-signoff spares-checks spares-ci-checks spares-check spares-check-selftest signoff-1.2 handoff-1.2

ifndef SPARE_START
# =============================================================================
# Release 1.3 from the release 1.2 build
# =============================================================================
spares: eco
	$(SPARE_MAKE) spares-flow

spares-checks:
	$(SPARE_MAKE) flat-timing own-checks check-floorplan spares-check spares-check-selftest equiv

spares-ci-checks:
	$(SPARE_MAKE) equiv spares-check spares-check-selftest

spares-signoff:
	$(SIGNOFF_RUN) signoff/occ_tile_spares.toml --record --out $(SPARE_SIGNOFF)/occ_tile
	$(SIGNOFF_RUN) signoff/occ_spares.toml --record --out $(SPARE_SIGNOFF)/occ

# Release 1.2 alone, from the frozen scripts, the ECO and its configurations
signoff-1.2:
	rm -rf $(FLOW_DIR) build/eco
	$(MAKE) eco
	$(MAKE) eco-signoff
	$(MAKE) eco-checks

handoff-1.2:
	$(ECO_MAKE) HANDOFF_DIR=$(HANDOFF_DIR)/1.2 handoff-levels

else
# =============================================================================
# Spare build (FLOW_DIR is the spares' folder, SPARE_START release 1.2's)
# =============================================================================
SPARE_CHECK_START = $(SPARE_START)

$(TILE_DIR)/%: export DESIGN_CONFIG = $(ECO_SOURCE)/designs/occ_tile.json
$(TOP_DIR)/%:  export DESIGN_CONFIG = $(ECO_SOURCE)/design.json

spares-flow: $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v $(TILE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_DIR)/final.v $(TILE_VIEWS) $(TILE_DIR)/final.png \
             $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_VIEWS) $(TOP_DIR)/final.png

# -----------------------------------------------------------------------------
# Netlists of release 1.2
# -----------------------------------------------------------------------------
# The spares change no function, so each level's synthesized netlist and
# its stages are release 1.2's: the patched tile's and the frozen top's.
# The top waits for the spare tile's views.
SPARE_SCRIPTS = flow/setup.tcl $(PNR_SETUP) $(SDC_FILES) /opt/signoff/sdc.tcl

# spare_level(folder, synthesis folder, start folder, level)
define spare_level
$(1)/synth.stamp: FORCE
	$$(call stamp,$(2)/synth.v,)

$(1)/synth.v: $(1)/synth.stamp
	@rm -rf $(1)/stages
	@cp -r $(2)/stages $(1)/stages
	@cp $(2)/synth.v $$@

# Clusters, ties and fill
$(1)/final.stamp: $(3)/final.odb FORCE
	$$(call stamp,$$(SPARE_SCRIPTS) flow/spares/spares.tcl flow/$(4)/spares.tcl $(3)/final.odb,$$(DESIGN_SETTINGS) FILL_CELLS)

$(1)/final.odb: $(1)/final.stamp
	$$(call layout_stage,flow/spares/spares.tcl,$(3)/final.odb)
endef
$(eval $(call spare_level,$(TILE_DIR),$(SPARE_START)/occ_tile,$(SPARE_START)/occ_tile,tile))
$(eval $(call spare_level,$(TOP_DIR),$(FROZEN_START)/occ,$(SPARE_START)/occ,top))

$(TOP_DIR)/final.stamp: $(TILE_VIEWS)

endif

# -----------------------------------------------------------------------------
# Spares against their plan
# -----------------------------------------------------------------------------
# Counts by cluster and cell, ties, outputs, each register's reach and the
# start nets' wires, in the build with spares and in any build after it.
# SPARE_CHECK_START names the build's start, where it has one (a part built
# with its spares from the start has none), and a level's spare map, where
# it has one, the spares that a change uses and the nets that it changes.
# The self-test leaves a spare input of a copy of the tile floating and
# moves one cluster off its point.
$(FLOW_DIR)/%/spares_check.log: $(FLOW_DIR)/%/final.odb check/spares.tcl flow/spares/spares.mk
	@echo "$(DESIGN_NAME): spares check"
	@CHECK_LEVEL=$(LEVEL) CHECK_DB=$< CHECK_DEF=$(@D)/final.def \
	  $(if $(SPARE_CHECK_START),CHECK_START_DEF=$(SPARE_CHECK_START)/$*/final.def) \
	  $(if $(SPARE_CHECK_MAP_$*),CHECK_SPARE_MAP=$(SPARE_CHECK_MAP_$*)) \
	  $(PNR_RUN) check/spares.tcl > $@.tmp 2>&1 || { grep -E '^(FAIL|SPARES)|Error' $@.tmp; exit 1; }
	@grep -E '^(PASS|SPARES)' $@.tmp
	@mv $@.tmp $@

$(TILE_DIR)/spares_selftest.log: $(TILE_DIR)/final.odb check/spares.tcl check/spares_spoil.tcl
	@echo "occ_tile: spares check on a spoiled copy"
	@CHECK_DB=$< SPOILED_DB=$(@D)/spares_spoiled.odb $(PNR_RUN) check/spares_spoil.tcl > $@.tmp 2>&1
	@! CHECK_LEVEL=$(LEVEL) CHECK_DB=$(@D)/spares_spoiled.odb $(if $(SPARE_CHECK_MAP_occ_tile),CHECK_SPARE_MAP=$(SPARE_CHECK_MAP_occ_tile)) \
	  $(PNR_RUN) check/spares.tcl >> $@.tmp 2>&1
	@for item in ties placement; do \
	  grep -q "^FAIL  $$item " $@.tmp || { echo "spoiled $$item not reported"; exit 1; }; \
	done
	@grep -q '^SPARES CHECK FAIL' $@.tmp
	@grep -E '^(FAIL|SPARES)' $@.tmp
	@mv $@.tmp $@

# The list of spares for the hand-off: name, cell, place, cluster and tie
$(FLOW_DIR)/%/spares.csv: $(FLOW_DIR)/%/final.odb flow/spares/list.tcl
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR_RUN) flow/spares/list.tcl > $(@D)/logs/spares_list.log 2>&1 \
	  || { tail -20 $(@D)/logs/spares_list.log; exit 1; }

spares-check: $(TILE_DIR)/spares_check.log $(TOP_DIR)/spares_check.log

spares-check-selftest: $(TILE_DIR)/spares_selftest.log
