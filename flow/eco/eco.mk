# =============================================================================
# eco.mk : release 1.2, a functional ECO on the layouts of release 1.1
# =============================================================================

# The frozen tree stays as it is. Its patched copy holds the RTL and bench
# of release 1.2, and the ECO build runs this Makefile again on the folder
# ECO_FLOW_DIR, starting from the layouts that the frozen flow built.
ECO_PATCHES  = eco/occ_ztest.patch eco/bench.patch
ECO_SOURCE   = build/eco/source
ECO_FLOW_DIR = build/flow/eco
ECO_SIGNOFF  = build/signoff/eco

ECO_MAKE = $(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(FLOW_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF) \
           TILE_DESIGN_CONFIG=$(ECO_SOURCE)/designs/occ_tile.json TOP_DESIGN_CONFIG=$(ECO_SOURCE)/design.json \
           SIGNOFF_NAME_SUFFIX=_eco IR_REPORTS=$(ECO_SIGNOFF) FLOORPLAN_DB=final.odb

.PHONY: eco eco-source eco-flow eco-signoff eco-checks eco-ci-checks eco-sim eco-sim-frozen signoff-1.1 handoff-1.1

# =============================================================================
# Patched copy of the frozen tree
# =============================================================================
# Every patch must apply exactly, with no fuzz. The design configurations of
# the copy name the copy's files.
ECO_FROZEN_FILES = $(shell find rtl tb designs -type f) design.json

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(ECO_FROZEN_FILES) flow/eco/source.py
	@echo "release 1.2: patched sources"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb designs design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 -F0 -N -s --batch --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply to the frozen tree"; exit 1; }; \
	done
	@python3 flow/eco/source.py $(ECO_SOURCE) designs/occ_tile.json design.json
	@touch $@

eco-source: $(ECO_SOURCE)/applied

# Each run of both patched benches, as 'make sim' runs the frozen ones
eco-sim: $(ECO_SOURCE)/applied
	@$(MAKE) sim BENCH_CONFIGS="$(ECO_SOURCE)/designs/occ_tile.json $(ECO_SOURCE)/design.json" SIM_DIR=build/sim/eco

# The patched benches' empty-pixel runs on the frozen RTL, which must fail
# there. At the top the same bins also close the edges run, since the top's
# bench is held to twelve runs.
ECO_FAIL_RUNS = designs/occ_tile.json:+test=empty:+seed=8 design.json:+test=empty:+seed=13

eco-sim-frozen: $(ECO_SOURCE)/applied
	@mkdir -p build/sim/eco_frozen
	@for run in $(ECO_FAIL_RUNS); do \
	  level=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ':' ' '); \
	  config=$(ECO_SOURCE)/$$level; \
	  top=$$($(call bench_field,d["bench"]["top"]) $$config); \
	  files="$$($(call bench_field," ".join(d["files"])) $$level) $$($(call bench_field," ".join(d["bench"]["files"])) $$config)"; \
	  log=build/sim/eco_frozen/$$top.log; \
	  echo "$$top $$plusargs on the frozen RTL"; \
	  if $(call sim_run,$$top,$$files,1ns/1ps) $$plusargs +period_ns=0.741 > $$log 2>&1 \
	     && tail -1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "$$top passed on the frozen RTL"; exit 1; \
	  fi; \
	  grep -m 3 'BENCH FAIL' $$log; \
	done

ifndef ECO_START
# =============================================================================
# Release 1.2 from the release 1.1 build
# =============================================================================
eco: flow $(TILE_DIR)/final.v $(TOP_DIR)/final.v $(ECO_SOURCE)/applied
	$(ECO_MAKE) eco-flow

eco-checks:
	$(ECO_MAKE) flat-timing own-checks check-floorplan $(ECO_FLOW_DIR)/checks/eco_top.log \
	  $(ECO_FLOW_DIR)/occ_tile/equiv.log

eco-ci-checks:
	$(ECO_MAKE) $(ECO_FLOW_DIR)/occ_tile/equiv.log $(ECO_FLOW_DIR)/checks/eco_top.log $(ECO_FLOW_DIR)/checks/eco_top_selftest.log

eco-signoff:
	$(SIGNOFF_RUN) signoff/occ_tile_eco.toml --record --out $(ECO_SIGNOFF)/occ_tile
	$(SIGNOFF_RUN) signoff/occ_eco.toml --record --out $(ECO_SIGNOFF)/occ

# Release 1.1 alone, from the frozen scripts and configurations
signoff-1.1:
	rm -rf $(FLOW_DIR)
	$(MAKE) flow
	$(SIGNOFF_RUN) signoff/occ_tile.toml --record --out $(SIGNOFF_OUT)/occ_tile
	$(SIGNOFF_RUN) signoff/occ.toml --record --out $(SIGNOFF_OUT)/occ
	$(MAKE) flat-timing
	$(MAKE) own-checks

handoff-1.1:
	$(MAKE) HANDOFF_DIR=$(HANDOFF_DIR)/1.1 handoff-levels

else
# =============================================================================
# ECO build (FLOW_DIR is the ECO's folder, ECO_START the frozen build's)
# =============================================================================
$(TILE_DIR)/%: export DESIGN_CONFIG = $(ECO_SOURCE)/designs/occ_tile.json
$(TOP_DIR)/%:  export DESIGN_CONFIG = $(ECO_SOURCE)/design.json

eco-flow: $(TILE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_DIR)/final.v $(TILE_VIEWS) $(TILE_DIR)/final.png \
          $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_VIEWS) $(TOP_DIR)/final.png

# -----------------------------------------------------------------------------
# Synthesis of the patched tile
# -----------------------------------------------------------------------------
# The frozen RTL is built once more to write its operators' choices, and
# must give release 1.1's netlist again. The patched RTL is then built with
# those choices, so that unchanged operators keep their gates.
FROZEN_TILE_FILES = $(call design_field,designs/occ_tile.json,["files"])

$(TILE_DIR)/frozen/synth.stamp: FORCE
	$(call stamp,tools/synth.tcl tools/eco_synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl \
	  designs/occ_tile.json $(FROZEN_TILE_FILES),$(SYNTH_SETTINGS))

$(TILE_DIR)/frozen/choices.txt: $(TILE_DIR)/frozen/synth.stamp $(ECO_START)/occ_tile/synth.v
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "occ_tile: frozen synthesis, choices"
	@VERILOG_FILES="$(FROZEN_TILE_FILES)" SYNTH_NETLIST=$(@D)/synth.v SYNTH_STAGES=$(@D)/stages \
	  REPORTS_DIR=$(@D)/reports SYNTH_CHOICES=$@.tmp $(ECO_SYNTH_RUN) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@cmp -s $(@D)/synth.v $(ECO_START)/occ_tile/synth.v \
	  || { echo "the frozen RTL no longer gives the netlist of $(ECO_START)/occ_tile"; exit 1; }
	@mv $@.tmp $@

$(TILE_DIR)/synth.stamp: $(ECO_SOURCE)/applied $(TILE_DIR)/frozen/choices.txt FORCE
	$(call stamp,tools/synth.tcl tools/eco_synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(DESIGN_CONFIG) \
	  $(call design_field,$(DESIGN_CONFIG),["files"]) $(TILE_DIR)/frozen/choices.txt,$(SYNTH_SETTINGS))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "occ_tile: synthesis of the patched RTL"
	@VERILOG_FILES="$(call design_field,$(DESIGN_CONFIG),["files"])" \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages REPORTS_DIR=$(@D)/reports \
	  SYNTH_LIKE=$(@D)/frozen/choices.txt $(ECO_SYNTH_RUN) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Changed registers and their cones
# -----------------------------------------------------------------------------
# The frozen and patched netlists are compared register by register; the
# comparison must find differences (exit status 1) and list all of them.
# changed.json is its result, which holds the changed points.
$(TILE_DIR)/changed.json: $(TILE_DIR)/synth.v $(ECO_START)/occ_tile/synth.v $(ECO_COMPARE_FILES)
	@echo "occ_tile: registers whose next state changed"
	@rm -rf $(@D)/compare && mkdir -p $(@D)/compare/in
	@cp $(ECO_START)/occ_tile/synth.v $(@D)/compare/in/frozen.v
	@cp $< $(@D)/compare/in/patched.v
	@$(call eco_compare_job,occ_tile,$(SLOW_LIB_FILES),$(call design_clocks,$(DESIGN_CONFIG))) > $(@D)/compare/job.yaml
	@status=0; ( cd $$(realpath $(@D)/compare) && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
	tail -1 $(@D)/compare/run.log; \
	[ $$status = 1 ] || { echo "comparison exit status $$status, expected 1 (differences found)"; exit 1; }
	@$(call eco_compare_result,$(@D)/compare,$@)

$(TILE_DIR)/edits.tcl: $(ECO_START)/occ_tile/final.v $(TILE_DIR)/synth.v $(TILE_DIR)/changed.json flow/eco/cones.py
	@echo "occ_tile: cones of the changed registers"
	@mkdir -p $(@D)/reports
	@python3 flow/eco/cones.py --start $(ECO_START)/occ_tile/final.v --patched $(TILE_DIR)/synth.v \
	  --changed $(TILE_DIR)/changed.json $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --tcl $@.tmp --report $(@D)/reports/cones.txt
	@mv $@.tmp $@

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
# The tile's routed database takes the edits; the top's database is
# release 1.1's.
$(TILE_DIR)/final.stamp: $(ECO_START)/occ_tile/final.odb $(TILE_DIR)/edits.tcl FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/eco/tile.tcl \
	  $(ECO_START)/occ_tile/final.odb $(TILE_DIR)/edits.tcl,$(ECO_SETTINGS) $(FINISH_SETTINGS))

$(TILE_DIR)/final.odb: $(TILE_DIR)/final.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "occ_tile: functional ECO"
	@ECO_EDITS=$(@D)/edits.tcl STAGE_INPUT=$(ECO_START)/occ_tile/final.odb STAGE_OUTPUT=$@ REPORTS_DIR=$(@D)/reports \
	  $(PNR_RUN) flow/eco/tile.tcl > $(@D)/logs/eco.log 2>&1 \
	  || { tail -20 $(@D)/logs/eco.log; exit 1; }

$(TOP_DIR)/final.stamp: $(ECO_START)/occ/final.odb $(TILE_DIR)/occ_tile.lef FORCE
	$(call stamp,flow/eco/top.tcl $(ECO_START)/occ/final.odb $(TILE_DIR)/occ_tile.lef,$(DESIGN_SETTINGS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "occ: release 1.1 layout with the ECO tile"
	@STAGE_INPUT=$(ECO_START)/occ/final.odb STAGE_OUTPUT=$@ \
	  $(PNR_RUN) flow/eco/top.tcl > $(@D)/logs/eco.log 2>&1 \
	  || { tail -20 $(@D)/logs/eco.log; exit 1; }

# -----------------------------------------------------------------------------
# The top's own layout
# -----------------------------------------------------------------------------
# The ECO leaves every cell, pin and wire of the top as release 1.1 has them,
# so its final DEF, netlist and parasitics must equal release 1.1's byte for
# byte. The self-test moves one cell of a copy of the DEF.
ECO_TOP_FILES = final.def final.v final.spef

# eco_top(folder, log) is one shell command
define eco_top
( status=0; \
  for file in $(ECO_TOP_FILES); do \
    if cmp -s $(ECO_START)/occ/$$file $(1)/$$file; then \
      echo "PASS  eco_top_$${file#final.}  $(1)/$$file equals release 1.1's"; \
    else \
      echo "FAIL  eco_top_$${file#final.}  $(1)/$$file differs from $(ECO_START)/occ/$$file"; status=1; \
    fi; \
  done > $(2).tmp; \
  cat $(2).tmp; test $$status = 0 )
endef

$(CHECK_DIR)/eco_top.log: FORCE
	@$(call need_files,$(addprefix $(TOP_DIR)/,$(ECO_TOP_FILES)))
	@mkdir -p $(@D)
	@echo "occ: top layout against release 1.1"
	@$(call eco_top,$(TOP_DIR),$@)
	@mv $@.tmp $@

$(CHECK_DIR)/eco_top_selftest.log: FORCE
	@$(call need_files,$(addprefix $(TOP_DIR)/,$(ECO_TOP_FILES)))
	@rm -rf $(CHECK_DIR)/eco_top_spoiled && mkdir -p $(CHECK_DIR)/eco_top_spoiled
	@cp $(addprefix $(TOP_DIR)/,$(ECO_TOP_FILES)) $(CHECK_DIR)/eco_top_spoiled/
	@sed -i '0,/ PLACED ( \([0-9]*\)0 / s// PLACED ( \11 /' \
	  $(CHECK_DIR)/eco_top_spoiled/final.def
	@echo "occ: top layout with one cell moved"
	@! $(call eco_top,$(CHECK_DIR)/eco_top_spoiled,$@)
	@grep -q '^FAIL  eco_top_def ' $@.tmp
	@mv $@.tmp $@

endif
