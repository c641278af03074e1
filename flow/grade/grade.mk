# =============================================================================
# grade.mk : release 1.6, the sixteen-tile part at 1.5 GHz
# =============================================================================

# The 1.5 GHz grade runs this Makefile again on its own folders. Its sources
# are release 1.4's (the frozen tree with release 1.2's and 1.4's patches,
# sixteen tiles) and its constraints those of sdc/1500, at 667 ps. It keeps
# release 1.4's tile outline, pins and bumps, so that it is a drop-in for
# that release, and places its spares before the clock tree. Its layout
# tools always run on six threads, since their results depend on the count.
GRADE_PATCHES  = $(ECO_PATCHES) $(METAL_PATCHES)
GRADE_SOURCE   = build/eco/source_1_6
GRADE_FLOW_DIR = build/flow/1500
GRADE_SIGNOFF  = build/signoff/1500

GRADE_MAKE = $(MAKE) GRADE_BUILD=1 NUM_CORES=6 FLOW_DIR=$(GRADE_FLOW_DIR) SIGNOFF_OUT=$(GRADE_SIGNOFF) \
             SDC_DIR=sdc/1500 RESET_BOUND=667 TILE_OUTLINE="50.976 96.120" \
             TILE_DESIGN_CONFIG=$(GRADE_SOURCE)/designs/occ_tile.json TOP_DESIGN_CONFIG=$(GRADE_SOURCE)/design.json \
             TILE_SIGNOFF_NAME=occ_tile_1500 TOP_SIGNOFF_NAME=occ_1500 PENDING_PREFIX=1500_ \
             IR_REPORTS=$(GRADE_SIGNOFF) HANDOFF_DIR=$(HANDOFF_DIR)/1500 HANDOFF_EXTRA=spares.csv

.PHONY: grade grade-source grade-sim grade-flow grade-signoff grade-checks grade-ci-checks grade-handoff \
        signoff-1500

# =============================================================================
# Sources
# =============================================================================
$(GRADE_SOURCE)/applied: $(GRADE_PATCHES) $(ECO_FROZEN_FILES) flow/eco/source.py
	@echo "release 1.6: patched sources"
	@rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	@cp -r rtl tb designs design.json $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCE) -p1 -F0 -N -s --batch --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 flow/eco/source.py $(GRADE_SOURCE) designs/occ_tile.json design.json
	@touch $@

grade-source: $(GRADE_SOURCE)/applied

ifndef GRADE_BUILD
# =============================================================================
# The grade
# =============================================================================
grade: $(GRADE_SOURCE)/applied
	$(GRADE_MAKE) grade-flow

# The gate, equivalence, early sign-off and floorplan and spares checks of
# the flow's results
grade-ci-checks:
	$(GRADE_MAKE) -k gate gate-selftest equiv equiv-selftest early-1500 check-floorplan spares-check

grade-signoff:
	$(SIGNOFF_RUN) signoff/occ_tile_1500.toml --record --out $(GRADE_SIGNOFF)/occ_tile
	$(SIGNOFF_RUN) signoff/occ_1500.toml --record --out $(GRADE_SIGNOFF)/occ

grade-checks:
	$(GRADE_MAKE) flat-timing own-checks check-floorplan spares-check spares-check-selftest equiv

grade-handoff:
	$(GRADE_MAKE) handoff-levels

# The grade alone, from nothing
signoff-1500:
	rm -rf $(GRADE_FLOW_DIR) $(GRADE_SOURCE)
	$(MAKE) grade
	$(MAKE) grade-signoff
	$(MAKE) grade-checks

else
# =============================================================================
# Grade build (FLOW_DIR is the grade's own folder)
# =============================================================================
$(TILE_DIR)/%: export DESIGN_CONFIG = $(GRADE_SOURCE)/designs/occ_tile.json
$(TOP_DIR)/%:  export DESIGN_CONFIG = $(GRADE_SOURCE)/design.json

FLOORPLAN_SETTINGS += TILE_OUTLINE

grade-flow: $(TILE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_DIR)/final.v $(TILE_VIEWS) \
            $(TILE_DIR)/place.png $(TILE_DIR)/final.png $(TILE_DIR)/spares.csv \
            $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_VIEWS) \
            $(TOP_DIR)/place.png $(TOP_DIR)/final.png $(TOP_DIR)/spares.csv

early-1500: $(TILE_DIR)/place.def $(TOP_DIR)/place.def
	$(SIGNOFF_RUN) signoff/occ_tile_1500.toml --early $(TILE_DIR)/place.def
	$(SIGNOFF_RUN) signoff/occ_1500.toml --early $(TOP_DIR)/place.def

# Spares before the clock tree
$(eval $(call spare_stage,$(TILE_DIR),tile))
$(eval $(call spare_stage,$(TOP_DIR),top))

# The spares check has no start layout: every spare is free or tied.
SPARE_CHECK_START =

endif
