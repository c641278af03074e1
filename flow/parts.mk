# =============================================================================
# parts.mk : shared rules of the parts built afresh
# =============================================================================

# A part built afresh runs this Makefile again on its own folders, with the
# design configurations of its patched sources. Its layout tools always run
# on six threads, since their results depend on the count, so that a part
# builds alike beside another in CI and in sign-off.

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# part_source(folder, patches, name) is one shell command
define part_source
echo "$(3): patched sources" && \
rm -rf $(1) && mkdir -p $(1) && \
cp -r rtl tb designs design.json $(1)/ && \
for patch in $(2); do \
  patch -d $(1) -p1 -F0 -N -s --batch --no-backup-if-mismatch < $$patch \
    || { echo "$$patch does not apply"; exit 1; }; \
done && \
python3 flow/eco/source.py $(1) designs/occ_tile.json design.json
endef

# The list of a folder's patches, written again only when it changes, so
# that a patch dropped from the list rebuilds the folder as well;
# patch_list(folder, patches)
define patch_list
$(1).patches: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# -----------------------------------------------------------------------------
# Targets of a part
# -----------------------------------------------------------------------------
# part_targets(part, prefix) reads PREFIX_MAKE, PREFIX_SOURCE,
# PREFIX_FLOW_DIR and PREFIX_SIGNOFF, and the configurations
# signoff/PART_tile.toml and signoff/PART.toml. The top's configuration
# reads the tile's report of its --record run, so each release run writes
# to a folder of its own.
define part_targets
.PHONY: $(1) $(1)-source $(1)-sim $(1)-ci-checks $(1)-signoff $(1)-record-tile $(1)-record-top $(1)-release-tile $(1)-release-top $(1)-signoff-checks $(1)-release $(1)-checks $(1)-handoff signoff-$(1)

$(1)-source: $($(2)_SOURCE)/applied

$(1)-sim: $($(2)_SOURCE)/applied
	@$$(MAKE) sim BENCH_CONFIGS="$($(2)_SOURCE)/designs/occ_tile.json $($(2)_SOURCE)/design.json" SIM_DIR=build/sim/$(1)

$(1): $($(2)_SOURCE)/applied
	$$($(2)_MAKE) $(1)-flow

# The gate, equivalence, early sign-off and floorplan and spares checks of
# the flow's results
$(1)-ci-checks:
	$$($(2)_MAKE) -k gate gate-selftest equiv equiv-selftest early-$(1) check-floorplan spares-check

# A tile's sign-off runs beside a top's, on cores of its own
SIGNOFF_TILE_CORES = -j 4

# Sign-off of each level is a whole run that records its figures and then
# a whole run with the release bars, which compares its figures with that
# record (the order of 'make signoff' is in the Makefile). The top reads
# the tile's report of its record run, so the tile records first.
$(1)-signoff: $(1)-record-top

$(1)-record-tile:
	$$(SIGNOFF_RUN) signoff/$(1)_tile.toml --record $$(SIGNOFF_TILE_CORES) --out $($(2)_SIGNOFF)/occ_tile

$(1)-record-top: $(1)-record-tile
	$$(SIGNOFF_RUN) signoff/$(1).toml --record --out $($(2)_SIGNOFF)/occ

$(1)-release-tile:
	$$(SIGNOFF_RUN) signoff/$(1)_tile.toml --release $$(SIGNOFF_TILE_CORES) --out $($(2)_SIGNOFF)/occ_tile_release

$(1)-release-top:
	$$(SIGNOFF_RUN) signoff/$(1).toml --release --out $($(2)_SIGNOFF)/occ_release

# The own checks, which read the top's report of its record run
$(1)-signoff-checks:
	$$(MAKE) $(1)-checks

# The release bars of both levels, on their record runs as they stand
$(1)-release:
	$$(MAKE) $(1)-release-tile
	$$(MAKE) $(1)-release-top

$(1)-checks:
	$$($(2)_MAKE) flat-timing own-checks check-floorplan spares-check spares-check-selftest equiv

$(1)-handoff:
	$$($(2)_MAKE) handoff-levels

# The part alone, from nothing
signoff-$(1):
	rm -rf $($(2)_FLOW_DIR) $($(2)_SOURCE)
	$$(MAKE) $(1)
	$$(MAKE) $(1)-signoff
	$$(MAKE) $(1)-checks
endef

# -----------------------------------------------------------------------------
# Spares, placed after the logic and before the clock tree
# -----------------------------------------------------------------------------
# The spares stage takes the placed database, and the tree stage the one
# with spares. Every part built afresh uses it.
define spare_stage
$(1)/spares.stamp: $(1)/place.odb FORCE
	$$(call stamp,$$(LAYOUT_SCRIPTS) flow/occ12/spares.tcl flow/$(2)/spares.tcl $(1)/place.odb,$$(DESIGN_SETTINGS))

$(1)/spares.odb: $(1)/spares.stamp
	$$(call layout_stage,flow/occ12/spares.tcl,$(1)/place.odb)

$(1)/cts.stamp: $(1)/spares.odb FORCE
	$$(call stamp,$$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/cts.tcl $$(wildcard flow/$(2)/cts.tcl) \
	  flow/scan_stitch.tcl flow/scan_restitch.tcl $(1)/spares.odb,$$(CTS_SETTINGS))

$(1)/cts.odb: $(1)/cts.stamp
	$$(call layout_stage,flow/cts.tcl,$(1)/spares.odb)
endef

# -----------------------------------------------------------------------------
# Build of a part on its own folders
# -----------------------------------------------------------------------------
# part_build(part, source, stage): both levels from the sources, with the
# spares before the tree and, at the top, a round of hold on the tile
# outputs after the repair round; the top's final stage takes the database
# of the named stage, links or one that the part adds after it
define part_build
TILES := $(shell sed -n 's/^ *localparam int TILES *= *\([0-9]*\) *;.*/\1/p' $(2)/rtl/occ_pkg.sv)

$(TILE_DIR)/%: export DESIGN_CONFIG = $(2)/designs/occ_tile.json
$(TOP_DIR)/%:  export DESIGN_CONFIG = $(2)/design.json

$(1)-flow: $(TILE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_DIR)/final.v $(TILE_VIEWS) \
           $(TILE_DIR)/place.png $(TILE_DIR)/final.png $(TILE_DIR)/spares.csv \
           $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_VIEWS) \
           $(TOP_DIR)/place.png $(TOP_DIR)/final.png $(TOP_DIR)/spares.csv

early-$(1): $(TILE_DIR)/place.def $(TOP_DIR)/place.def
	$$(SIGNOFF_RUN) signoff/$(1)_tile.toml --early $(TILE_DIR)/place.def
	$$(SIGNOFF_RUN) signoff/$(1).toml --early $(TOP_DIR)/place.def

# Spares before the clock tree
$(call spare_stage,$(TILE_DIR),tile)
$(call spare_stage,$(TOP_DIR),top)

# The top's sample skid takes its data from the west pins within a narrow
# window: in the twelve-tile part's run 23 two of its flops missed hold at
# sign-off by 1.2 ps, where a hold buffer at the pin left 3.2 ps of setup in
# the flow, under the 5 ps margin. Sign-off read the top's setup 1.3 ps
# above the flow's and its hold 1.4 ps below, so the top's last repair round
# keeps 2 ps of setup for its hold buffers.
$(TOP_DIR)/%: export HOLD_PAD_SETUP_MARGIN = 2

# The tile names its own margin, since a target of the top made alone
# would pass the top's on to the tile's stages and build them again with it.
$(TILE_DIR)/%: export HOLD_PAD_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Hold on the top's side of the tile outputs, after the repair round
$(TOP_DIR)/%: export LINK_HOLD_SLACK = 35

$(TOP_DIR)/links.stamp: $(TOP_DIR)/eco.odb FORCE
	$$(call stamp,$$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/hold_pad.tcl flow/occ12/links.tcl $$<,$$(ECO_SETTINGS) LINK_HOLD_SLACK)

$(TOP_DIR)/links.odb: $(TOP_DIR)/links.stamp
	$$(call layout_stage,flow/occ12/links.tcl,$$(@D)/eco.odb)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/$(3).odb FORCE
	$$(call stamp,$$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/finish.tcl $$<,$$(FINISH_SETTINGS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$$(call layout_stage,flow/finish.tcl,$$(@D)/$(3).odb)

# The spares check has no start layout: every spare is free or tied.
SPARE_CHECK_START =
endef
