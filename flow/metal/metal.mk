# =============================================================================
# metal.mk : release 1.4, a metal-only change of function on release 1.3
# =============================================================================

# The metal build runs this Makefile again on the folder METAL_FLOW_DIR,
# starting from release 1.3's layouts (METAL_START). Its sources are the
# frozen tree with release 1.2's patches and then release 1.4's.
METAL_PATCHES  = eco/occ_splat_near.patch eco/bench_near.patch
METAL_SOURCE   = build/eco/source_1_4
METAL_FLOW_DIR = build/flow/metal
METAL_SIGNOFF  = build/signoff/metal

METAL_MAKE = $(MAKE) FLOW_DIR=$(METAL_FLOW_DIR) METAL_START=$(SPARE_FLOW_DIR) ECO_BUILD=$(ECO_FLOW_DIR) \
             FROZEN_START=$(FLOW_DIR) SIGNOFF_OUT=$(METAL_SIGNOFF) \
             TILE_DESIGN_CONFIG=$(METAL_SOURCE)/designs/occ_tile.json TOP_DESIGN_CONFIG=$(METAL_SOURCE)/design.json \
             SIGNOFF_NAME_SUFFIX=_metal IR_REPORTS=$(METAL_SIGNOFF) FLOORPLAN_DB=final.odb \
             HANDOFF_EXTRA=spares.csv

.PHONY: metal metal-source metal-sim metal-sim-frozen metal-flow metal-signoff metal-checks metal-ci-checks masks masks-selftest \
        metal-paths \
        metal-picture signoff-1.3 handoff-1.3 handoff-1.4

# =============================================================================
# Patched copy of the frozen tree
# =============================================================================
$(METAL_SOURCE)/applied: $(ECO_PATCHES) $(METAL_PATCHES) $(ECO_FROZEN_FILES) flow/eco/source.py
	@echo "release 1.4: patched sources"
	@rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	@cp -r rtl tb designs design.json $(METAL_SOURCE)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SOURCE) -p1 -F0 -N -s --batch --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 flow/eco/source.py $(METAL_SOURCE) designs/occ_tile.json design.json
	@touch $@

metal-source: $(METAL_SOURCE)/applied

# Each run of both benches of release 1.4
metal-sim: $(METAL_SOURCE)/applied
	@$(MAKE) sim BENCH_CONFIGS="$(METAL_SOURCE)/designs/occ_tile.json $(METAL_SOURCE)/design.json" SIM_DIR=build/sim/metal

# Release 1.4's benches on release 1.3's RTL, the patched RTL of release
# 1.2, where each of these runs must fail
METAL_FAIL_RUNS = designs/occ_tile.json:+test=near:+seed=9 design.json:+test=near:+seed=14

metal-sim-frozen: $(METAL_SOURCE)/applied $(ECO_SOURCE)/applied
	@mkdir -p build/sim/metal_frozen
	@for run in $(METAL_FAIL_RUNS); do \
	  level=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ':' ' '); \
	  config=$(METAL_SOURCE)/$$level; \
	  top=$$($(call bench_field,d["bench"]["top"]) $$config); \
	  files="$$($(call bench_field," ".join(d["files"])) $(ECO_SOURCE)/$$level) $$($(call bench_field," ".join(d["bench"]["files"])) $$config)"; \
	  log=build/sim/metal_frozen/$$top.$$(echo $$plusargs | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  echo "$$top $$plusargs on release 1.3's RTL"; \
	  if $(call sim_run,$$top,$$files,1ns/1ps) $$plusargs +period_ns=0.741 > $$log 2>&1 \
	     && tail -1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "$$top passed on release 1.3's RTL"; exit 1; \
	  fi; \
	  grep -m 3 'BENCH FAIL' $$log; \
	done

ifndef METAL_START
# =============================================================================
# Release 1.4 from the release 1.3 build
# =============================================================================
metal: spares $(METAL_SOURCE)/applied
	$(METAL_MAKE) metal-flow

metal-checks:
	$(METAL_MAKE) flat-timing own-checks check-floorplan spares-check spares-check-selftest equiv \
	  $(METAL_FLOW_DIR)/checks/metal_top.log $(METAL_FLOW_DIR)/checks/metal_top_selftest.log masks masks-selftest \
	  metal-paths $(METAL_FLOW_DIR)/occ_tile/metal_region.png

# The paths into the write stage, before and after the change
metal-paths:
	$(METAL_MAKE) metal-paths

metal-ci-checks:
	$(METAL_MAKE) equiv spares-check $(METAL_FLOW_DIR)/checks/metal_top.log masks masks-selftest

metal-picture:
	$(METAL_MAKE) $(METAL_FLOW_DIR)/occ_tile/metal_region.png

metal-signoff:
	$(SIGNOFF_RUN) signoff/occ_tile_metal.toml --record --out $(METAL_SIGNOFF)/occ_tile
	$(SIGNOFF_RUN) signoff/occ_metal.toml --record --out $(METAL_SIGNOFF)/occ

handoff-1.4:
	$(METAL_MAKE) HANDOFF_DIR=$(HANDOFF_DIR)/1.4 HANDOFF_EXTRA="spares.csv masks.csv" HANDOFF_EXTRA_occ_tile=metal_map.csv \
	  handoff-levels

# Release 1.3 alone, from the frozen scripts, the ECO, the spares and their
# configurations
signoff-1.3:
	rm -rf $(FLOW_DIR) build/eco
	$(MAKE) spares
	$(MAKE) spares-signoff
	$(MAKE) spares-checks

handoff-1.3:
	$(SPARE_MAKE) HANDOFF_DIR=$(HANDOFF_DIR)/1.3 handoff-levels

else
# =============================================================================
# Metal build (FLOW_DIR is release 1.4's folder, METAL_START release 1.3's)
# =============================================================================
$(TILE_DIR)/%: export DESIGN_CONFIG = $(METAL_SOURCE)/designs/occ_tile.json
$(TOP_DIR)/%:  export DESIGN_CONFIG = $(METAL_SOURCE)/design.json

# The spares check reads the tile's spare map
SPARE_CHECK_START         = $(METAL_START)
SPARE_CHECK_MAP_occ_tile  = flow/metal/map.csv
$(TILE_DIR)/spares_check.log: flow/metal/map.csv

metal-flow: $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v $(TILE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_DIR)/final.v \
            $(TILE_VIEWS) $(TILE_DIR)/final.png $(TILE_DIR)/metal_map.csv \
            $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_VIEWS) $(TOP_DIR)/final.png

# -----------------------------------------------------------------------------
# Synthesis of the patched tile
# -----------------------------------------------------------------------------
# The patched RTL is built with the operators' choices of the frozen RTL,
# as in release 1.2, so that unchanged logic keeps its gates. The top's
# synthesized netlist is the frozen one.
METAL_CHOICES = $(ECO_BUILD)/occ_tile/frozen/choices.txt

$(TILE_DIR)/synth.stamp: $(METAL_SOURCE)/applied FORCE
	$(call stamp,tools/synth.tcl tools/eco_synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(DESIGN_CONFIG) \
	  $(call design_field,$(DESIGN_CONFIG),["files"]) $(METAL_CHOICES),$(SYNTH_SETTINGS))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "occ_tile: synthesis of the patched RTL"
	@VERILOG_FILES="$(call design_field,$(DESIGN_CONFIG),["files"])" \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages REPORTS_DIR=$(@D)/reports \
	  SYNTH_LIKE=$(METAL_CHOICES) $(ECO_SYNTH_RUN) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/synth.log; exit 1; }

$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(FROZEN_START)/occ/synth.v,)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@rm -rf $(@D)/stages
	@cp -r $(FROZEN_START)/occ/stages $(@D)/stages
	@cp $(FROZEN_START)/occ/synth.v $@

# -----------------------------------------------------------------------------
# Logic difference
# -----------------------------------------------------------------------------
# The patched netlist is compared with release 1.3's register by register;
# the comparison must find differences (exit status 1), and changed.json is
# its result. The difference report gives each changed register's cone in
# both netlists and holds the spare map to it: the registers that the map's
# cut pins reach must be exactly the changed ones.
$(TILE_DIR)/changed.json: $(TILE_DIR)/synth.v $(METAL_START)/occ_tile/synth.v $(ECO_COMPARE_FILES)
	@echo "occ_tile: registers whose next state changed"
	@rm -rf $(@D)/compare && mkdir -p $(@D)/compare/in
	@cp $(METAL_START)/occ_tile/synth.v $(@D)/compare/in/frozen.v
	@cp $< $(@D)/compare/in/patched.v
	@$(call eco_compare_job,occ_tile,$(SLOW_LIB_FILES),$(call design_clocks,$(DESIGN_CONFIG))) > $(@D)/compare/job.yaml
	@status=0; ( cd $$(realpath $(@D)/compare) && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
	tail -1 $(@D)/compare/run.log; \
	[ $$status = 1 ] || { echo "comparison exit status $$status, expected 1 (differences found)"; exit 1; }
	@$(call eco_compare_result,$(@D)/compare,$@)

$(TILE_DIR)/reports/difference.txt: $(TILE_DIR)/changed.json $(TILE_DIR)/synth.v $(METAL_START)/occ_tile/final.v \
                                    flow/metal/map.csv flow/metal/difference.py
	@echo "occ_tile: logic difference and spare map"
	@mkdir -p $(@D)
	@python3 flow/metal/difference.py --changed $< --patched $(TILE_DIR)/synth.v \
	  --start $(METAL_START)/occ_tile/final.v --map flow/metal/map.csv \
	  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
# The tile's routed database takes the spare map; the top's is release
# 1.3's, with the changed tile's views.
$(TILE_DIR)/final.stamp: $(METAL_START)/occ_tile/final.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/metal/metal.tcl flow/metal/map.csv \
	  $(METAL_START)/occ_tile/final.odb,$(FINISH_SETTINGS))

$(TILE_DIR)/final.odb: export METAL_MAP = flow/metal/map.csv
$(TILE_DIR)/final.odb: $(TILE_DIR)/final.stamp $(TILE_DIR)/reports/difference.txt
	$(call layout_stage,flow/metal/metal.tcl,$(METAL_START)/occ_tile/final.odb)

$(TILE_DIR)/metal_map.csv: flow/metal/map.csv
	@cp $< $@

$(TOP_DIR)/final.stamp: $(METAL_START)/occ/final.odb $(TILE_DIR)/occ_tile.lef FORCE
	$(call stamp,flow/eco/top.tcl $(METAL_START)/occ/final.odb $(TILE_DIR)/occ_tile.lef,$(DESIGN_SETTINGS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(call layout_stage,flow/eco/top.tcl,$(METAL_START)/occ/final.odb)

# -----------------------------------------------------------------------------
# The top's own layout
# -----------------------------------------------------------------------------
# Its final DEF, netlist and parasitics must equal release 1.3's byte for
# byte. The self-test moves one cell of a copy of the DEF.
METAL_TOP_FILES = final.def final.v final.spef

define metal_top
( status=0; \
  for file in $(METAL_TOP_FILES); do \
    if cmp -s $(METAL_START)/occ/$$file $(1)/$$file; then \
      echo "PASS  metal_top_$${file#final.}  $(1)/$$file equals release 1.3's"; \
    else \
      echo "FAIL  metal_top_$${file#final.}  $(1)/$$file differs from $(METAL_START)/occ/$$file"; status=1; \
    fi; \
  done > $(2).tmp; \
  cat $(2).tmp; test $$status = 0 )
endef

$(CHECK_DIR)/metal_top.log: FORCE
	@$(call need_files,$(addprefix $(TOP_DIR)/,$(METAL_TOP_FILES)))
	@mkdir -p $(@D)
	@echo "occ: top layout against release 1.3"
	@$(call metal_top,$(TOP_DIR),$@)
	@mv $@.tmp $@

$(CHECK_DIR)/metal_top_selftest.log: FORCE
	@$(call need_files,$(addprefix $(TOP_DIR)/,$(METAL_TOP_FILES)))
	@rm -rf $(CHECK_DIR)/metal_top_spoiled && mkdir -p $(CHECK_DIR)/metal_top_spoiled
	@cp $(addprefix $(TOP_DIR)/,$(METAL_TOP_FILES)) $(CHECK_DIR)/metal_top_spoiled/
	@sed -i '0,/ PLACED ( \([0-9]*\)0 / s// PLACED ( \11 /' $(CHECK_DIR)/metal_top_spoiled/final.def
	@echo "occ: top layout with one cell moved"
	@! $(call metal_top,$(CHECK_DIR)/metal_top_spoiled,$@)
	@grep -q '^FAIL  metal_top_def ' $@.tmp
	@mv $@.tmp $@

endif

# =============================================================================
# Mask list
# =============================================================================
# Every GDS layer of each level against release 1.3's. A metal-only change
# may reach only the masks below; the self-test moves one M4 shape of a
# copy of the tile's GDS.
METAL_MASKS = M1,M2,M3,V1,V2
METAL_LYP   = $(dir $(KLAYOUT_TECH))asap7.lyp

ifdef METAL_START
$(FLOW_DIR)/%/masks.csv: $(FLOW_DIR)/%/final.gds $(METAL_START)/%/final.gds flow/metal/masks.py
	@echo "$*: masks against release 1.3"
	@$(GDS_RUN) flow/metal/masks.py --before $(METAL_START)/$*/final.gds --after $< --lyp $(METAL_LYP) \
	  --allowed $(METAL_MASKS) --csv $@.tmp > $(@D)/masks.log 2>&1 || { cat $(@D)/masks.log; exit 1; }
	@tail -2 $(@D)/masks.log
	@mv $@.tmp $@

$(TILE_DIR)/masks_selftest.log: $(TILE_DIR)/final.gds flow/metal/masks.py flow/metal/masks_spoil.py
	@echo "occ_tile: masks with one M4 shape moved"
	@$(GDS_RUN) flow/metal/masks_spoil.py $< $(@D)/masks_spoiled.gds > $@.tmp 2>&1
	@! $(GDS_RUN) flow/metal/masks.py --before $(METAL_START)/occ_tile/final.gds --after $(@D)/masks_spoiled.gds \
	  --lyp $(METAL_LYP) --allowed $(METAL_MASKS) --csv $(@D)/masks_spoiled.csv >> $@.tmp 2>&1
	@grep -q '^MASKS FAIL: .*M4 drawing' $@.tmp || { cat $@.tmp; echo "the moved M4 shape was not reported"; exit 1; }
	@grep '^MASKS' $@.tmp
	@mv $@.tmp $@

masks: $(TILE_DIR)/masks.csv $(TOP_DIR)/masks.csv

masks-selftest: $(TILE_DIR)/masks_selftest.log

# =============================================================================
# Picture of the changed region
# =============================================================================
# The boxes of the region come from the routed database, and KLayout draws
# them: the changed nets' wires over the placement, the used spares, the
# cut gates and the registers at the ends.
$(TILE_DIR)/metal_region.png: export METAL_MAP = flow/metal/map.csv
$(TILE_DIR)/metal_region.png: $(TILE_DIR)/final.odb flow/metal/map.csv flow/metal/picture.tcl flow/metal/picture.py
	@echo "occ_tile: picture of the changed region"
	@mkdir -p $(@D)/logs $(@D)/reports
	@STAGE_INPUT=$< STAGE_OUTPUT=$(@D)/reports/metal_region.txt $(PNR_RUN) flow/metal/picture.tcl \
	  > $(@D)/logs/metal_picture.log 2>&1 || { tail -20 $(@D)/logs/metal_picture.log; exit 1; }
	@$(GDS_RUN) flow/metal/picture.py --boxes $(@D)/reports/metal_region.txt --png $(@D)/metal_region.tmp.png \
	  >> $(@D)/logs/metal_picture.log 2>&1 || { tail -20 $(@D)/logs/metal_picture.log; exit 1; }
	@grep '^picture:' $(@D)/logs/metal_picture.log
	@mv $(@D)/metal_region.tmp.png $@

metal-picture: $(TILE_DIR)/metal_region.png
endif

# =============================================================================
# Touched paths
# =============================================================================
# The paths into the write stage's registers, release 1.3 and release 1.4,
# one corner a session
ifdef METAL_START
$(TILE_DIR)/reports/paths_%.txt: $(TILE_DIR)/final.odb flow/metal/paths.tcl
	@mkdir -p $(@D)
	@PATH_CORNER=$$(echo $* | sed 's/.*_//') STAGE_INPUT=$(if $(findstring start_,$*),$(METAL_START)/occ_tile/final.odb,$<) \
	  STAGE_OUTPUT=$@ $(PNR_RUN) flow/metal/paths.tcl > $(TILE_DIR)/logs/paths_$*.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/paths_$*.log; exit 1; }
	@echo "occ_tile: $* $$(grep -m 1 slack $@)"

metal-paths: $(foreach corner,slow fast,$(TILE_DIR)/reports/paths_start_$(corner).txt $(TILE_DIR)/reports/paths_final_$(corner).txt)
endif
