# =============================================================================
# Makefile : Twister-OCC build, model, simulation and layout flow
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

include flow/config.mk
include tools/tools.mk
include check/check.mk

comma := ,
empty :=
space := $(empty) $(empty)

export TILES := $(shell sed -n 's/^ *localparam int TILES *= *\([0-9]*\) *;.*/\1/p' rtl/occ_pkg.sv)

# RTL and bench files come from each level's design configuration.
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))

.PHONY: all ci signoff readme-image flow model sim early check-floorplan flat-timing flat-timing-selftest clean FORCE
.PHONY: handoff handoff-levels gate gate-selftest equiv equiv-selftest
.PHONY: tile-synth tile-floorplan tile-scan tile-grid tile-pins tile-place tile-cts tile-route tile-eco
.PHONY: tile-final tile-abstract tile-image
.PHONY: top-synth top-floorplan top-scan top-grid top-pins top-place top-cts top-route top-eco
.PHONY: top-final top-views top-image

all: model sim flow early

flow: tile-final tile-abstract tile-image top-final top-image

# =============================================================================
# Stage stamps
# =============================================================================
# A stamp holds the hash of a stage's files and settings, and is rewritten
# only when that hash changes, so a stage is redone when the content of its
# inputs changes and not when their dates do.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A layout stage: the script runs on the previous stage's database.
define layout_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(DESIGN_NAME): $(basename $(notdir $@))"
	@STAGE_INPUT=$(2) STAGE_OUTPUT=$@ REPORTS_DIR=$(@D)/reports \
	  $(PNR_RUN) $(1) > $(@D)/logs/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -20 $(@D)/logs/$(basename $(notdir $@)).log; exit 1; }
endef

LAYOUT_SCRIPTS = flow/setup.tcl $(PNR_SETUP) $(SDC_FILES) /opt/signoff/sdc.tcl

# Each level's frozen signal pins (section Pin maps)
PIN_MAPS = $(TILE_PIN_MAP) $(TOP_PIN_MAP)

# =============================================================================
# Synthesis
# =============================================================================
$(FLOW_DIR)/%/synth.stamp: FORCE
	$(call stamp,tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(DESIGN_CONFIG) \
	  $(call design_field,$(DESIGN_CONFIG),["files"]) $(MACRO_LIB_FILES),$(SYNTH_SETTINGS))

$(FLOW_DIR)/%/synth.v: $(FLOW_DIR)/%/synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(DESIGN_NAME): synthesis"
	@VERILOG_FILES="$(call design_field,$(DESIGN_CONFIG),["files"])" \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages REPORTS_DIR=$(@D)/reports \
	  $(SYNTH_RUN) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/synth.log; exit 1; }

# =============================================================================
# Floorplan, scan swap, power grid, pins and placement
# =============================================================================
$(FLOW_DIR)/%/floorplan.stamp: $(FLOW_DIR)/%/synth.v FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/outline.tcl flow/$(LEVEL)/floorplan.tcl $< $(MACRO_LEF_FILES),$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/%/floorplan.odb: $(FLOW_DIR)/%/floorplan.stamp
	$(call layout_stage,flow/$(LEVEL)/floorplan.tcl,$(@D)/synth.v)

$(FLOW_DIR)/%/scan.stamp: $(FLOW_DIR)/%/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/scan_swap.tcl $<,$(SCAN_SETTINGS))

$(FLOW_DIR)/%/scan.odb: $(FLOW_DIR)/%/scan.stamp
	$(call layout_stage,flow/scan_swap.tcl,$(@D)/floorplan.odb)

$(FLOW_DIR)/%/grid.stamp: $(FLOW_DIR)/%/scan.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/$(LEVEL)/grid.tcl $<,$(GRID_SETTINGS))

$(FLOW_DIR)/%/grid.odb: $(FLOW_DIR)/%/grid.stamp
	$(call layout_stage,flow/$(LEVEL)/grid.tcl,$(@D)/scan.odb)

$(FLOW_DIR)/%/pins.stamp: $(FLOW_DIR)/%/grid.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/$(LEVEL)/pins.tcl flow/pins_frozen.tcl \
	  $(wildcard $(PIN_MAP)) $<,$(PINS_SETTINGS))

$(FLOW_DIR)/%/pins.odb: $(FLOW_DIR)/%/pins.stamp
	$(call layout_stage,flow/$(LEVEL)/pins.tcl,$(@D)/grid.odb)

$(FLOW_DIR)/%/place.stamp: $(FLOW_DIR)/%/pins.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/$(LEVEL)/chains.tcl $(wildcard flow/$(LEVEL)/spine_cut.tcl) $<,$(PLACE_SETTINGS))

$(FLOW_DIR)/%/place.odb: $(FLOW_DIR)/%/place.stamp
	$(call layout_stage,flow/place.tcl,$(@D)/pins.odb)

$(FLOW_DIR)/%/place.def: $(FLOW_DIR)/%/place.odb ;

# =============================================================================
# Clock tree, routing, repair round and finishing
# =============================================================================
$(FLOW_DIR)/%/cts.stamp: $(FLOW_DIR)/%/place.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/cts.tcl $(wildcard flow/$(LEVEL)/cts.tcl) \
	  flow/scan_stitch.tcl flow/scan_restitch.tcl $<,$(CTS_SETTINGS))

$(FLOW_DIR)/%/cts.odb: $(FLOW_DIR)/%/cts.stamp
	$(call layout_stage,flow/cts.tcl,$(@D)/place.odb)

$(FLOW_DIR)/%/route.stamp: $(FLOW_DIR)/%/cts.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/route.tcl $<,$(ROUTE_SETTINGS))

$(FLOW_DIR)/%/route.odb: $(FLOW_DIR)/%/route.stamp
	$(call layout_stage,flow/route.tcl,$(@D)/cts.odb)

$(FLOW_DIR)/%/eco.stamp: $(FLOW_DIR)/%/route.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/hold_pad.tcl flow/eco.tcl $<,$(ECO_SETTINGS))

$(FLOW_DIR)/%/eco.odb: $(FLOW_DIR)/%/eco.stamp
	$(call layout_stage,flow/eco.tcl,$(@D)/route.odb)

$(FLOW_DIR)/%/final.stamp: $(FLOW_DIR)/%/eco.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/reports.tcl flow/repair.tcl flow/finish.tcl $<,$(FINISH_SETTINGS))

$(FLOW_DIR)/%/final.odb: $(FLOW_DIR)/%/final.stamp
	$(call layout_stage,flow/finish.tcl,$(@D)/eco.odb)

$(FLOW_DIR)/%/final.def: $(FLOW_DIR)/%/final.odb ;

# Final netlist and extracted parasitics, for timing across both levels
$(FLOW_DIR)/%/final.v: $(FLOW_DIR)/%/final.odb flow/netlist.tcl
	@echo "$(DESIGN_NAME): netlist and parasitics"
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ REPORTS_DIR=$(@D)/reports \
	  $(PNR_RUN) flow/netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
	  || { tail -20 $(@D)/logs/netlist.log; exit 1; }

$(FLOW_DIR)/%/final.spef: $(FLOW_DIR)/%/final.v ;

# The GDS: the final DEF with the layouts of the cells and of the tile.
$(FLOW_DIR)/%/final.gds: $(FLOW_DIR)/%/final.def flow/gds.py
	@echo "$(DESIGN_NAME): gds"
	@GDS_DEF=$< GDS_FILE=$@ $(GDS_RUN) flow/gds.py > $(@D)/logs/gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/gds.log; exit 1; }

# The top's GDS takes the tile's layout in
$(TOP_DIR)/final.gds: $(TILE_DIR)/final.gds

# =============================================================================
# Tile views
# =============================================================================
# One session a corner: with several corners loaded, every view would take
# the slow corner's clock-to-output.
TILE_VIEWS = $(TILE_DIR)/occ_tile.lef $(foreach c,slow typical fast,$(TILE_DIR)/occ_tile_$(c).lib)

$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/final.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/tile/abstract.tcl $<,$(ABSTRACT_SETTINGS))

$(TILE_DIR)/occ_tile_%.lib: $(TILE_DIR)/abstract.stamp
	@mkdir -p $(@D)/logs
	@echo "occ_tile: $* view"
	@VIEW_CORNER=$* STAGE_INPUT=$(@D)/final.odb STAGE_OUTPUT=$@ \
	  $(PNR_RUN) flow/tile/abstract.tcl > $(@D)/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(@D)/logs/abstract_$*.log; exit 1; }

$(TILE_DIR)/occ_tile.lef: $(TILE_DIR)/occ_tile_slow.lib ;

# =============================================================================
# Top views
# =============================================================================
# As for the tile, one session a corner, each from the functional
# constraints without the input driver; the slow session also writes the
# abstract.
TOP_VIEWS = $(TOP_DIR)/occ.lef $(foreach c,$(VIEW_CORNERS),$(TOP_DIR)/occ_$(c).lib)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/views.tcl $<,$(ABSTRACT_SETTINGS))

$(TOP_DIR)/occ_%.lib: $(TOP_DIR)/views.stamp
	@echo "occ: $* view"
	@VIEW_CORNER=$* VIEW_SDC=$(SDC_FILE) VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(@D)/occ.lef) \
	  STAGE_INPUT=$(@D)/final.odb $(PNR_RUN) flow/views.tcl > $(@D)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/logs/views_$*.log; exit 1; }

$(TOP_DIR)/occ.lef: $(TOP_DIR)/occ_slow.lib ;

# Constraints of each mode as the timer reads them, with every sourced file
# and helper resolved, for the design that places the level
$(FLOW_DIR)/%/modes.stamp: $(FLOW_DIR)/%/final.odb FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) flow/views.tcl $<,$(DESIGN_SETTINGS))

define mode_constraints
$(FLOW_DIR)/%/$(1).sdc: $(FLOW_DIR)/%/modes.stamp
	@echo "$$(DESIGN_NAME): $(1) constraints"
	@VIEW_CORNER=slow VIEW_SDC=$$(filter %_$(1).sdc,$$(SDC_FILES)) VIEW_SDC_OUT=$$@ \
	  STAGE_INPUT=$$(@D)/final.odb $$(PNR_RUN) flow/views.tcl > $$(@D)/logs/sdc_$(1).log 2>&1 \
	  || { tail -20 $$(@D)/logs/sdc_$(1).log; exit 1; }
endef
MODES = func shift
$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

# =============================================================================
# Hand-off
# =============================================================================
# Each level's GDS, abstract, timing views, netlist, parasitics, the
# constraints of each mode and any HANDOFF_EXTRA file (the list of spares,
# the mask list) or file of one level (the tile's spare map, a committed pin
# map in HANDOFF_PIN_MAP_level), renamed by level, then extracts of its sign-off
# reports and, at the top, the flat timing of both corners, with a manifest
# and a list of checksums.
SIGNOFF_OUT = build/signoff

handoff_files = $(1)/final.gds $(1)/$(2).lef $(foreach c,$(VIEW_CORNERS),$(1)/$(2)_$(c).lib) \
                $(1)/final.v $(1)/final.spef $(foreach mode,$(MODES),$(1)/$(mode).sdc) \
                $(foreach file,$(HANDOFF_EXTRA) $(HANDOFF_EXTRA_$(2)),$(1)/$(file)) $(HANDOFF_PIN_MAP_$(2))

define handoff_level
$(HANDOFF_DIR)/$(2)/SHA256SUMS: $(call handoff_files,$(1),$(2)) $(SIGNOFF_OUT)/$(2)/report.json \
                                flow/handoff.py $(3)
	@echo "$(2): hand-off"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@for file in $(call handoff_files,$(1),$(2)); do \
	  name=$$$$(basename $$$$file); \
	  case $$$$name in \
	    final.*) name=$(2).$$$${name#final.} ;; \
	    *.sdc)   name=$(2)_$$$$name ;; \
	    *.csv)   name=$(2)_$$$$name ;; \
	    *.map)   name=$(2)_$$$$name ;; \
	  esac; \
	  cp $$$$file $$(@D)/$$$$name; \
	done
	@python3 flow/handoff.py $(SIGNOFF_OUT)/$(2) $(FLOW_DIR) $$(@D) --record runs/signoff.csv --level $(2) \
	  $(if $(3),--flat-timing $(3))
	@cd $$(@D) && sha256sum $$$$(ls | grep -v SHA256SUMS) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
endef
$(eval $(call handoff_level,$(TILE_DIR),occ_tile))
$(eval $(call handoff_level,$(TOP_DIR),occ,$(FLOW_DIR)/flat_timing_slow.log $(FLOW_DIR)/flat_timing_fast.log))

handoff-levels: $(HANDOFF_DIR)/occ_tile/SHA256SUMS $(HANDOFF_DIR)/occ/SHA256SUMS

# =============================================================================
# Pictures
# =============================================================================
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/image.tcl
	@IMAGE_DEF=$< IMAGE_FILE=$@ $(VIEW_RUN) flow/image.tcl > $(@D)/logs/image_$(basename $(notdir $@)).log 2>&1 \
	  || { tail -20 $(@D)/logs/image_$(basename $(notdir $@)).log; exit 1; }

# =============================================================================
# Targets by level and stage
# =============================================================================
tile-synth:     $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-scan:      $(TILE_DIR)/scan.odb
tile-grid:      $(TILE_DIR)/grid.odb
tile-pins:      $(TILE_DIR)/pins.odb
tile-place:     $(TILE_DIR)/place.odb
tile-cts:       $(TILE_DIR)/cts.odb
tile-route:     $(TILE_DIR)/route.odb
tile-eco:       $(TILE_DIR)/eco.odb
tile-final:     $(TILE_DIR)/final.def $(TILE_DIR)/final.gds
tile-abstract:  $(TILE_VIEWS)
tile-image:     $(TILE_DIR)/place.png $(TILE_DIR)/final.png

$(TOP_DIR)/synth.stamp: $(TILE_VIEWS)

top-synth:      $(TOP_DIR)/synth.v
top-floorplan:  $(TOP_DIR)/floorplan.odb
top-scan:       $(TOP_DIR)/scan.odb
top-grid:       $(TOP_DIR)/grid.odb
top-pins:       $(TOP_DIR)/pins.odb
top-place:      $(TOP_DIR)/place.odb
top-cts:        $(TOP_DIR)/cts.odb
top-route:      $(TOP_DIR)/route.odb
top-eco:        $(TOP_DIR)/eco.odb
top-final:      $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
top-views:      $(TOP_VIEWS)
top-image:      $(TOP_DIR)/place.png $(TOP_DIR)/final.png

# =============================================================================
# Model, simulation and early sign-off
# =============================================================================
model:
	$(MAKE) -C model

# Each bench runs once for each of its plusargs entries; a run passes when
# the simulator exits cleanly and the run ends on BENCH PASS. The clock gate
# cells of the RTL take the kit's own models.
BENCH_CONFIGS = $(wildcard designs/occ_tile.json design.json)
bench_field   = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))'

SIM_DIR = build/sim

sim:
	@mkdir -p $(SIM_DIR)
	@for config in $(BENCH_CONFIGS); do \
	  top=$$($(call bench_field,d["bench"]["top"]) $$config); \
	  files=$$($(call bench_field," ".join(d["files"] + d["bench"]["files"])) $$config); \
	  timescale=$$($(call bench_field,d["bench"].get("timescale"$(comma) "1ns/1ps")) $$config); \
	  period=$$($(call bench_field,d["clocks"][0]["period_ns"]) $$config); \
	  $(call bench_field,"\n".join(d["bench"]["plusargs"])) $$config \
	  | while read -r plusargs; do \
	    log=$(SIM_DIR)/$$top.$$(echo $$plusargs | tr -c 'a-zA-Z0-9=\n' '_').log; \
	    echo "$$top $$plusargs"; \
	    $(call sim_run,$$top,$$files,$$timescale) $$plusargs +period_ns=$$period > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	  done; \
	done

early: $(TILE_DIR)/place.def $(TOP_DIR)/place.def
	$(SIGNOFF_RUN) signoff/occ_tile.toml --early $(TILE_DIR)/place.def
	$(SIGNOFF_RUN) signoff/occ.toml --early $(TOP_DIR)/place.def

# =============================================================================
# Floorplan and scan targets
# =============================================================================
# The placed design and the flow's settings are held to the floorplan and
# scan targets. The self-test spoils a copy of each placed database and must
# see the check fail on exactly those faults.
FLOORPLAN_DB = place.odb

$(FLOW_DIR)/%/floorplan_check.log: $(FLOW_DIR)/%/$(FLOORPLAN_DB) check/floorplan.tcl flow/pins_frozen.tcl \
                                   $(wildcard $(PIN_MAPS))
	@echo "$(DESIGN_NAME): floorplan check"
	@CHECK_LEVEL=$(LEVEL) CHECK_DB=$< $(PNR_RUN) check/floorplan.tcl > $@.tmp 2>&1 \
	  || { grep -E 'FAIL|Error' $@.tmp; exit 1; }
	@grep -E '^(PASS|FAIL|OPEN)' $@.tmp
	@mv $@.tmp $@

$(FLOW_DIR)/%/floorplan_selftest.log: $(FLOW_DIR)/%/$(FLOORPLAN_DB) check/floorplan.tcl check/spoil.tcl \
                                      flow/pins_frozen.tcl $(wildcard $(PIN_MAPS))
	@echo "$(DESIGN_NAME): floorplan check on a spoiled copy"
	@CHECK_DB=$< SPOILED_DB=$(@D)/spoiled.odb $(PNR_RUN) check/spoil.tcl > $@.tmp 2>&1
	@! CHECK_LEVEL=$(LEVEL) CHECK_DB=$(@D)/spoiled.odb $(PNR_RUN) check/floorplan.tcl >> $@.tmp 2>&1
	@for item in pin_sides pin_map scan_chains scan_coverage $(if $(filter top,$(LEVEL)),tile_orientation); do \
	  grep -q "^FAIL  $$item " $@.tmp || { echo "spoiled $$item not reported"; exit 1; }; \
	done
	@grep -q '^FLOORPLAN CHECK FAIL' $@.tmp
	@mv $@.tmp $@

check-floorplan: $(TILE_DIR)/floorplan_check.log $(TOP_DIR)/floorplan_check.log \
                 $(TILE_DIR)/floorplan_selftest.log $(TOP_DIR)/floorplan_selftest.log

# =============================================================================
# Pin maps
# =============================================================================
# Each level's pins stage places the signal pins from its committed map
# (PIN_MAPS), so that they stay where the released layout has them. After a
# change of interface the maps are removed, the flow places the pins by
# interface and edge, and 'make pin-maps' writes the maps again from the
# routed layouts. PIN_MAP_SOURCE names the layout in the maps' header.
PIN_MAP_SOURCE = commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

.PHONY: pin-maps
pin-maps: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb flow/pin_map.tcl
	@PIN_MAP_SOURCE="$(PIN_MAP_SOURCE)" STAGE_INPUT=$(TILE_DIR)/final.odb PIN_MAP=$(TILE_PIN_MAP) \
	  $(PNR_RUN) flow/pin_map.tcl | grep '^pin map'
	@PIN_MAP_SOURCE="$(PIN_MAP_SOURCE)" STAGE_INPUT=$(TOP_DIR)/final.odb PIN_MAP=$(TOP_PIN_MAP) \
	  $(PNR_RUN) flow/pin_map.tcl | grep '^pin map'

# =============================================================================
# README picture
# =============================================================================
# Small pictures of the routed top and tile, committed under doc/images.
$(TOP_DIR)/final_small.png: $(TOP_DIR)/final.def flow/image.tcl
	@IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=800 $(VIEW_RUN) flow/image.tcl > $(@D)/logs/image_small.log 2>&1 \
	  || { tail -20 $(@D)/logs/image_small.log; exit 1; }

$(TILE_DIR)/final_small.png: $(TILE_DIR)/final.def flow/image.tcl
	@IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=400 $(VIEW_RUN) flow/image.tcl > $(@D)/logs/image_small.log 2>&1 \
	  || { tail -20 $(@D)/logs/image_small.log; exit 1; }

readme-image: $(TOP_DIR)/final_small.png $(TILE_DIR)/final_small.png
	@mkdir -p doc/images
	cp $(TOP_DIR)/final_small.png doc/images/occ_layout.png
	cp $(TILE_DIR)/final_small.png doc/images/occ_tile_layout.png

# =============================================================================
# Flat timing across both levels
# =============================================================================
# Setup at the slow corner and hold at the fast one, each in a session of its
# own, with every tile linked as its routed netlist. The self-test makes each
# tile's clock late and slow at its roots and must see the boundary and the
# clock edge fail at both corners, and the tile's input link budget at the
# fast one.
FLAT_INPUTS = $(TILE_DIR)/final.v $(TOP_DIR)/final.v check/flat_timing.tcl \
              $(foreach name,occ_func occ_ports occ_tile_func occ_tile_ports,$(SDC_DIR)/$(name).sdc) \
              $(TIMING_SETUP) /opt/signoff/sdc.tcl \
              $(SIGNOFF_OUT)/occ_tile/report.json $(SIGNOFF_OUT)/occ/report.json

flat_timing = FLAT_CORNER=$(1) FLAT_FLOW_DIR=$(FLOW_DIR) FLAT_SDC=$(SDC_DIR)/occ_func.sdc \
              FLAT_SIGNOFF_DIR=$(SIGNOFF_OUT) \
              FLAT_TILE_SDC=$(SDC_DIR)/occ_tile_func.sdc \
              $(PNR_RUN) check/flat_timing.tcl

$(FLOW_DIR)/flat_timing_%.log: $(FLAT_INPUTS)
	@echo "flat timing: $*"
	@$(call flat_timing,$*) > $@.tmp 2>&1 || { grep -E '^(FAIL|NOTE|FLAT)|Error' $@.tmp; exit 1; }
	@grep -E '^(PASS|NOTE|FLAT)' $@.tmp
	@mv $@.tmp $@

$(FLOW_DIR)/flat_selftest_%.log: $(FLAT_INPUTS)
	@echo "flat timing on a spoiled corner: $*"
	@! FLAT_SPOIL=1 $(call flat_timing,$*) > $@.tmp 2>&1
	@grep -q '^FAIL  $(if $(filter slow,$*),out_of_tiles_max,into_tiles_min) ' $@.tmp
	@grep -q '^FAIL  tile_clock_edge ' $@.tmp
	$(if $(filter fast,$*),@grep -q '^FAIL  link_budget_input ' $@.tmp)
	@grep -q '^FLAT TIMING FAIL' $@.tmp
	@mv $@.tmp $@

flat-timing: $(FLOW_DIR)/flat_timing_slow.log $(FLOW_DIR)/flat_timing_fast.log

flat-timing-selftest: $(FLOW_DIR)/flat_selftest_slow.log $(FLOW_DIR)/flat_selftest_fast.log

# =============================================================================
# Flow gate
# =============================================================================
# Each level's final database in every mode and corner, one corner a
# session: constraints read without a warning, no unconstrained endpoint,
# slack met or listed open by its key in signoff/pending, and, in the first
# session, legal macros, connected supply pins, routed nets and no router
# violation. The self-test spoils a copy of
# the database, constraints and router log and must see each item fail.
gate_run = GATE_NAME=$(SIGNOFF_NAME) GATE_MODE=$(strip $(1)) GATE_SDC=$(strip $(2)) GATE_CORNER=$(strip $(7)) \
           GATE_DB=$(strip $(3)) GATE_LAYOUT=$(strip $(4)) GATE_ROUTE_LOG=$(strip $(5)) \
           GATE_DRC_REPORTS="$(strip $(6))" $(PNR_RUN) check/flow_gate.tcl

$(FLOW_DIR)/%/gate.log: $(FLOW_DIR)/%/final.odb check/flow_gate.tcl signoff/pending $(wildcard $(SDC_DIR)/*.sdc)
	@echo "$(DESIGN_NAME): flow gate"
	@rm -f $@.tmp
	@status=0; \
	$(foreach mode,$(MODES),$(foreach corner,slow fast, \
	  $(call gate_run,$(mode),$(filter %_$(mode).sdc,$(SDC_FILES)),$<, \
	  $(if $(filter $(firstword $(MODES))slow,$(mode)$(corner)),1,0),$(@D)/logs/eco.log, \
	  $(@D)/reports/eco_drc.rpt $(@D)/reports/final_drc.rpt,$(corner)) >> $@.tmp 2>&1 || status=1;)) \
	grep -E '^(PASS|FAIL|OPEN|N/A|FLOW GATE)|^      |Error' $@.tmp; \
	[ $$status = 0 ] && [ $$(grep -c '^FLOW GATE PASS' $@.tmp) = $$(( 2 * $(words $(MODES)) )) ]
	@mv $@.tmp $@

GATE_ITEMS = sdc unconstrained slack supply unrouted router_drc

$(FLOW_DIR)/%/gate_selftest.log: $(FLOW_DIR)/%/final.odb check/flow_gate.tcl check/gate_spoil.tcl
	@echo "$(DESIGN_NAME): flow gate on a spoiled copy"
	@GATE_DB=$< GATE_SDC=$(SDC_FILE) GATE_ROUTE_LOG=$(@D)/logs/eco.log SPOILED_DIR=$(@D)/gate_spoiled \
	  $(PNR_RUN) check/gate_spoil.tcl > $@.tmp 2>&1
	@! $(call gate_run,func,$(@D)/gate_spoiled/spoiled.sdc,$(@D)/gate_spoiled/final.odb,1, \
	  $(@D)/gate_spoiled/route.log,$(@D)/gate_spoiled/drc.rpt) >> $@.tmp 2>&1
	@for item in $(GATE_ITEMS) $(if $(filter top,$(LEVEL)),macros); do \
	  grep -q "^FAIL  $$item " $@.tmp || { echo "spoiled $$item not reported"; exit 1; }; \
	done
	@grep -q '^FLOW GATE FAIL' $@.tmp
	@grep -E '^(FAIL|FLOW GATE)' $@.tmp
	@mv $@.tmp $@

gate: $(TILE_DIR)/gate.log $(TOP_DIR)/gate.log

gate-selftest: $(TILE_DIR)/gate_selftest.log $(TOP_DIR)/gate_selftest.log

# =============================================================================
# Equivalence
# =============================================================================
# The final netlist of each level, scan chains stitched, against its RTL:
# scan_en held at 0, the scan outputs taken off both sides and, at the top,
# the tile a black box. Synthesis leaves its inner stages as hints. A spare
# flop that takes a new register goes by the register's name in the
# checker's copy (EQUIV_RENAME_level, OLD=NEW), so that the hints pair it.
$(FLOW_DIR)/%/equiv.log: $(FLOW_DIR)/%/final.v $(FLOW_DIR)/%/synth.v flow/drop_ports.py flow/rename_cells.py \
                         tools/equiv_job.yaml
	@echo "$(DESIGN_NAME): equivalence"
	@rm -rf $(@D)/equiv && mkdir -p $(@D)/equiv/in
	@$(call equiv_ref,$(DESIGN_NAME),$(SLOW_LIB_FILES),$(SYNTH_BLACKBOXES),scan_out,$(@D)/equiv/in/ref.v, \
	  $(call design_field,$(DESIGN_CONFIG),["files"])) > $(@D)/equiv/ref.log 2>&1 \
	  || { tail -20 $(@D)/equiv/ref.log; exit 1; }
	@python3 flow/drop_ports.py $< $(@D)/equiv/in/net.v scan_out
	@$(if $(EQUIV_RENAME_$*),python3 flow/rename_cells.py $(@D)/equiv/in/net.v '$(EQUIV_RENAME_$*)',true)
	@$(call equiv_stages,$(@D)/stages,$(@D)/equiv/in)
	@$(call equiv_job,$(DESIGN_NAME),$(SLOW_LIB_FILES), \
	  $(call design_clocks,$(DESIGN_CONFIG)),scan_en: 0) \
	  > $(@D)/equiv/job.yaml
	@status=0; ( cd $$(realpath $(@D)/equiv) && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
	tail -1 $(@D)/equiv/run.log; echo "exit status $$status"; \
	[ $$status = 0 ] || { tail -20 $(@D)/equiv/run.log; exit 1; }
	@cp $(@D)/equiv/run.log $@

# The self-test turns the last AND gate of the tile's netlist into an OR
# gate, and the checker must find the difference (exit status 1). The first
# one of the 1.5 GHz grade's tile feeds register enables, where the checker
# found no relation between the registers and gave no answer.
$(TILE_DIR)/equiv_selftest.log: $(TILE_DIR)/equiv.log
	@echo "$(DESIGN_NAME): equivalence of a spoiled netlist"
	@rm -rf $(@D)/equiv_spoiled && cp -r $(@D)/equiv $(@D)/equiv_spoiled
	@line=$$(grep -n ' AND2x2_ASAP7_75t_[A-Z]* ' $(@D)/equiv_spoiled/in/net.v | tail -1 | cut -d: -f1); \
	test -n "$$line" && sed -i "$${line}s/AND2x2_/OR2x2_/" $(@D)/equiv_spoiled/in/net.v
	@status=0; ( cd $$(realpath $(@D)/equiv_spoiled) && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
	echo "exit status $$status"; [ $$status = 1 ]
	@cp $(@D)/equiv_spoiled/run.log $@

equiv: $(TILE_DIR)/equiv.log $(TOP_DIR)/equiv.log

equiv-selftest: $(TILE_DIR)/equiv_selftest.log

# =============================================================================
# Continuous integration
# =============================================================================
# The README's test command. The patched sources come first, then three
# lanes side by side: sign-off's benches on four threads, the sixteen-tile
# part on six, and the twelve-tile part on six.
#   - benches: the sixteen-tile part's benches and their coverage and
#     mutants through sign-off at both levels, the design check of the
#     twelve-tile part's and the grade's configurations, and every run of
#     the three parts' benches in the simulator
#   - sixteen tiles: release 1.8's part at full size, with its gate,
#     equivalence, early sign-off and floorplan and spares checks
#   - parts: the twelve-tile part at full size with the same checks, and
#     the proof of the grade's skid against release 1.4's
# The gate and equivalence targets all run before a failure among them
# stops a lane. Release 1.1's flow and the chain of releases 1.2 to 1.7
# built on it are left to their own targets. The grade's layout flow stops
# at its skid clock stage on release 1.8's sources, so 'make grade' is not
# part of CI until the grade is closed again.
SIGNOFF_CI = build/signoff-ci

.PHONY: ci-benches ci-sixteen ci-parts

ci:
	$(MAKE) occ16-source occ12-source grade-source metal-source
	$(MAKE) -j 3 --output-sync=recurse ci-benches ci-sixteen ci-parts

ci-benches:
	$(SIGNOFF_RUN) signoff/occ16_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_CI)/occ16_tile-bench
	$(SIGNOFF_RUN) signoff/occ16.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_CI)/occ16-bench
	$(SIGNOFF_RUN) signoff/occ12_tile.toml --only lock,design -j 4 --out $(SIGNOFF_CI)/occ12_tile-design
	$(SIGNOFF_RUN) signoff/occ12.toml --only lock,design -j 4 --out $(SIGNOFF_CI)/occ12-design
	$(SIGNOFF_RUN) signoff/occ_tile_1500.toml --only lock,design -j 4 --out $(SIGNOFF_CI)/occ_tile_1500-design
	$(SIGNOFF_RUN) signoff/occ_1500.toml --only lock,design -j 4 --out $(SIGNOFF_CI)/occ_1500-design
	$(MAKE) occ16-sim
	$(MAKE) occ12-sim
	$(MAKE) release-sim-frozen
	$(MAKE) grade-sim

ci-sixteen:
	$(MAKE) occ16
	$(MAKE) occ16-ci-checks

ci-parts:
	$(MAKE) occ12
	$(MAKE) occ12-ci-checks
	$(MAKE) skid-equiv skid-equiv-selftest

# =============================================================================
# Sign-off
# =============================================================================
# Release 1.8, both parts, each built afresh beside the other from nothing
# to GDS and views. Then, for each level, a whole sign-off run that records
# its figures and a whole run with the release bars, then each part's flat
# timing, own checks, floorplan and spares checks and equivalence, and the
# hand-off views of both levels of each part. 'make signoff-occ16', 'make
# signoff-occ12' and 'make signoff-1500' sign off one part alone, and 'make
# signoff-1.7', 'make signoff-1.4', 'make signoff-1.3', 'make signoff-1.2'
# and 'make signoff-1.1' the releases of the sixteen-tile chain.
#
# The sign-off runs form one graph, run SIGNOFF_JOBS at a time. A top's run
# takes about 90 minutes and up to 36 GB while it reads the design, then
# about 22 GB, and a tile's about 3 GB. At three, the two parts' chains run
# side by side, so at most two tops run at once, one of each part; this
# needs about 60 GB of memory and swap. SIGNOFF_JOBS = 1 runs them one
# after another, in about seven hours. The edges:
# - a part's top reads its tile's record report, and each release run
#   compares with its level's record, so record runs come first;
# - runs that record write runs/signoff.csv at their end, so the two tiles
#   record one after the other, and the two tops start some ten minutes
#   apart and end apart;
# - the twelve-tile part's release runs wait for both tops' record runs,
#   and its top's for its tile's, so that the two tops' release runs read
#   their designs some ten minutes apart and not at once;
# - each part's own checks read its top's record report and run after its
#   release runs, out of the tops' memory peaks.
# A failure stops no other branch of the graph, nor the hand-offs of the
# other part, and make signoff then fails at its end.
SIGNOFF_JOBS = 3

SIGNOFF_GRAPH = occ16-signoff-checks occ12-signoff-checks

signoff:
	rm -rf $(OCC16_FLOW_DIR) $(OCC16_SOURCE) $(OCC12_FLOW_DIR) $(OCC12_SOURCE)
	$(MAKE) -j 2 occ16 occ12
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) SIGNOFF_ORDER=1 $(SIGNOFF_GRAPH) || status=1; \
	$(MAKE) -k occ16-handoff occ12-handoff || status=1; \
	exit $$status

ifdef SIGNOFF_ORDER
occ12-record-tile:     occ16-record-tile
occ16-release-tile:    occ16-record-tile
occ16-release-top:     occ16-record-top
occ12-release-tile:    occ12-record-top occ16-record-top
occ12-release-top:     occ12-record-top occ12-release-tile
occ16-signoff-checks:  occ16-release-top occ16-release-tile
occ12-signoff-checks:  occ12-release-top occ12-release-tile
endif

clean:
	rm -rf $(FLOW_DIR) build/sim

# =============================================================================
# Releases 1.2 to 1.8
# =============================================================================
include flow/eco/eco.mk
include flow/spares/spares.mk
include flow/metal/metal.mk
include flow/mend/mend.mk
include flow/parts.mk
include flow/occ16/occ16.mk
include flow/occ12/occ12.mk
include flow/grade/grade.mk

FORCE:
