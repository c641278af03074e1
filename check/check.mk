# =============================================================================
# check.mk : own checks beside sign-off
# =============================================================================

# Included ahead of the Makefile's own rules, so the default goal is handed
# back at the end.
check_default_goal := $(.DEFAULT_GOAL)

.PHONY: own-checks own-checks-selftest
.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest targets targets-selftest
.PHONY: splat-loop splat-loop-selftest reset-arcs reset-arcs-selftest

CHECK_DIR = $(FLOW_DIR)/checks

# Design configurations of the RTL that the checks simulate, and the suffix
# of the sign-off configurations' names (an ECO's)
TILE_DESIGN_CONFIG  = designs/occ_tile.json
TOP_DESIGN_CONFIG   = design.json
SIGNOFF_NAME_SUFFIX =

# The checks judge the layouts that are there and rebuild none of them, so
# they run every time, and fail where a layout file is missing.
need_files = $(foreach file,$(1),test -f $(file) || { echo "FAIL  $(file) is missing"; exit 1; };)

# Four threads, since the checks may run beside the flow
$(CHECK_DIR)/%: NUM_CORES = 4

own-checks: scan-shift reset-x targets splat-loop reset-arcs

own-checks-selftest: scan-shift-selftest reset-x-selftest targets-selftest splat-loop-selftest \
                     reset-arcs-selftest

# =============================================================================
# Cell models for netlist simulation
# =============================================================================
# Run-time copies of the kit's RVT models, renamed for the LVT and SLVT
# cells. Each flop output gets 10 ps, so that in zero-delay simulation a
# flop clocked through fewer tree buffers cannot overtake one clocked through
# more.
KIT_CELL_MODELS  = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
GATE_CELL_MODELS = $(foreach vt,R L SL,$(CHECK_DIR)/cells_$(vt).v)

$(CHECK_DIR)/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)"; exit 1; }
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/altos_/altos_$*_/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #(0.01) (\2,/' $^ > $@

# =============================================================================
# Scan shift through every chain
# =============================================================================
# Each chain's length and polarity are traced in the stitched netlist, and a
# pattern shifted through the netlist must come back after that length with
# that polarity. The top links each tile as the tile's own final netlist.
# scan_shift(name, netlists, trace options, log) is one shell command.
define scan_shift
( trace=0; sim=0; \
  python3 check/scan_chains.py $(foreach netlist,$(2),--netlist $(netlist)) $(3) \
    --package $(CHECK_DIR)/$(1)/scan_chains_pkg.sv > $(4).tmp 2>&1 || trace=1; \
  $(call gate_sim_run,scan_shift_tb,$(CHECK_DIR)/$(1)/scan_chains_pkg.sv check/scan_shift_tb.sv \
    $(2) $(GATE_CELL_MODELS),1ns/1ps) >> $(4).tmp 2>&1 || sim=1; \
  grep -E '^(PASS|FAIL)  chain|^FAIL  trace|^PASS  trace .* coverage|^SCAN SHIFT|ERROR' $(4).tmp || true; \
  test $$trace = 0 -a $$sim = 0 && grep -q '^SCAN SHIFT PASS' $(4).tmp )
endef

SCAN_TILE_NETLISTS = $(TILE_DIR)/final.v
SCAN_TOP_NETLISTS  = $(TILE_DIR)/final.v $(TOP_DIR)/final.v

$(CHECK_DIR)/scan_shift_tile.log: $(GATE_CELL_MODELS) FORCE
	@$(call need_files,$(SCAN_TILE_NETLISTS))
	@mkdir -p $(CHECK_DIR)/scan_tile
	@echo "occ_tile: scan shift"
	@$(call scan_shift,scan_tile,$(SCAN_TILE_NETLISTS),--top occ_tile,$@)
	@mv $@.tmp $@

$(CHECK_DIR)/scan_shift_top.log: $(GATE_CELL_MODELS) FORCE
	@$(call need_files,$(SCAN_TOP_NETLISTS))
	@mkdir -p $(CHECK_DIR)/scan_top
	@echo "occ: scan shift"
	@$(call scan_shift,scan_top,$(SCAN_TOP_NETLISTS),--block occ_tile --top occ,$@)
	@mv $@.tmp $@

# The self-test crosses chains 0 and 1 of a copy of the tile's netlist, which
# both must fail in simulation.
$(CHECK_DIR)/scan_shift_selftest.log: $(GATE_CELL_MODELS) FORCE
	@$(call need_files,$(SCAN_TILE_NETLISTS))
	@mkdir -p $(CHECK_DIR)/scan_spoiled
	@python3 check/scan_spoil.py --netlist $(TILE_DIR)/final.v --top occ_tile --output $(CHECK_DIR)/scan_spoiled/final.v
	@echo "occ_tile: scan shift with two chains crossed"
	@! $(call scan_shift,scan_spoiled,$(CHECK_DIR)/scan_spoiled/final.v,--top occ_tile,$@)
	@grep -q '^FAIL  chain 0 ' $@.tmp && grep -q '^FAIL  chain 1 ' $@.tmp
	@mv $@.tmp $@

scan-shift: $(CHECK_DIR)/scan_shift_tile.log $(CHECK_DIR)/scan_shift_top.log

scan-shift-selftest: $(CHECK_DIR)/scan_shift_selftest.log

# =============================================================================
# Control outputs after reset
# =============================================================================
# Four-state simulation from an unknown start: both resets held for their
# minimum lengths, then idle inputs. The RTL runs at each level, and so does
# the final netlist.
# reset_x(simulation command, log) is one shell command.
define reset_x
( status=0; $(1) > $(2).tmp 2>&1 || status=1; \
  grep -E '^(PASS|FAIL)  |^RESET X|ERROR|error' $(2).tmp || true; \
  test $$status = 0 && grep -q '^RESET X PASS' $(2).tmp )
endef

$(CHECK_DIR)/reset_x_tile_rtl.log: FORCE
	@mkdir -p $(@D)
	@echo "tile RTL: control outputs after reset"
	@$(call reset_x,$(call sim_run,reset_x_tile_tb,$(call design_field,$(TILE_DESIGN_CONFIG),["files"]) check/reset_x_tb.sv,1ns/1ps),$@)
	@mv $@.tmp $@

$(CHECK_DIR)/reset_x_top_rtl.log: FORCE
	@mkdir -p $(@D)
	@echo "top RTL: control outputs after reset"
	@$(call reset_x,$(call sim_run,reset_x_top_tb,$(call design_field,$(TOP_DESIGN_CONFIG),["files"]) check/reset_x_tb.sv,1ns/1ps),$@)
	@mv $@.tmp $@

$(CHECK_DIR)/reset_x_tile_netlist.log: $(GATE_CELL_MODELS) FORCE
	@$(call need_files,$(SCAN_TILE_NETLISTS))
	@mkdir -p $(@D)
	@echo "tile netlist: control outputs after reset"
	@$(call reset_x,$(call gate_sim_run,reset_x_tile_tb,check/reset_x_tb.sv $(SCAN_TILE_NETLISTS) $(GATE_CELL_MODELS),1ns/1ps),$@)
	@mv $@.tmp $@

$(CHECK_DIR)/reset_x_top_netlist.log: $(GATE_CELL_MODELS) FORCE
	@$(call need_files,$(SCAN_TOP_NETLISTS))
	@mkdir -p $(@D)
	@echo "top netlist: control outputs after reset"
	@$(call reset_x,$(call gate_sim_run,reset_x_top_tb,check/reset_x_tb.sv $(SCAN_TOP_NETLISTS) $(GATE_CELL_MODELS),1ns/1ps),$@)
	@mv $@.tmp $@

# The self-test takes the reset off the tile's mask valid flop in a copy of
# its RTL, the patched copy's in an ECO build.
RESET_SPOIL_SOURCE = $(filter %rtl/tile/occ_pack.sv,$(call design_field,$(TILE_DESIGN_CONFIG),["files"]))

$(CHECK_DIR)/reset_x_selftest.log: FORCE
	@mkdir -p $(CHECK_DIR)/reset_spoiled
	@patch -s -r - -o - $(RESET_SPOIL_SOURCE) tests/cases/reset_x_spoil.patch > $(CHECK_DIR)/reset_spoiled/occ_pack.sv
	@echo "spoiled tile RTL: control outputs after reset"
	@! $(call reset_x,$(call sim_run,reset_x_tile_tb,$(subst $(RESET_SPOIL_SOURCE),$(CHECK_DIR)/reset_spoiled/occ_pack.sv,$(call design_field,$(TILE_DESIGN_CONFIG),["files"])) check/reset_x_tb.sv,1ns/1ps),$@)
	@grep -q '^FAIL  mask_valid ' $@.tmp
	@mv $@.tmp $@

reset-x: $(foreach level,tile top,$(CHECK_DIR)/reset_x_$(level)_rtl.log $(CHECK_DIR)/reset_x_$(level)_netlist.log)

reset-x-selftest: $(CHECK_DIR)/reset_x_selftest.log

# =============================================================================
# Targets that sign-off does not measure
# =============================================================================
# Utilization, Vt share, outline, channels and the tile's clock from each
# routed level, and the static drop of both levels from the newest sign-off
# reports under build/.
# targets(level, database, parasitics, log) is one shell command.
define targets
( status=0; \
  TARGETS_LEVEL=$(1) TARGETS_DB=$(2) TARGETS_SPEF=$(3) $(PNR_RUN) check/targets.tcl > $(4).tmp 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|OPEN)  |^TARGETS|Error' $(4).tmp || true; test $$status = 0 )
endef

$(CHECK_DIR)/targets_tile.log: FORCE
	@$(call need_files,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef)
	@mkdir -p $(@D)
	@echo "occ_tile: targets"
	@$(call targets,tile,$(TILE_DIR)/final.odb,$(TILE_DIR)/final.spef,$@)
	@mv $@.tmp $@

$(CHECK_DIR)/targets_top.log: FORCE
	@$(call need_files,$(TOP_DIR)/final.odb)
	@mkdir -p $(@D)
	@echo "occ: targets"
	@$(call targets,top,$(TOP_DIR)/final.odb,,$@)
	@mv $@.tmp $@

IR_REPORTS = build/signoff*

$(CHECK_DIR)/ir_split.log: FORCE
	@mkdir -p $(@D)
	@echo "static drop of both levels"
	@python3 check/ir_split.py --reports '$(IR_REPORTS)' --top-name '$(TOP_SIGNOFF_NAME)$(SIGNOFF_NAME_SUFFIX)' \
	  --tile-name '$(TILE_SIGNOFF_NAME)$(SIGNOFF_NAME_SUFFIX)' --key-prefix '$(PENDING_PREFIX)' --flow-dir $(FLOW_DIR) > $@.tmp 2>&1 \
	  || { cat $@.tmp; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

# The self-test adds a tenth of the core area to a copy of the routed tile,
# and looks for sign-off reports where there are none.
$(CHECK_DIR)/targets_selftest.log: FORCE
	@$(call need_files,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef)
	@mkdir -p $(CHECK_DIR)/targets_spoiled/no_reports
	@TARGETS_DB=$(TILE_DIR)/final.odb SPOILED_DB=$(CHECK_DIR)/targets_spoiled/final.odb $(PNR_RUN) check/targets_spoil.tcl \
	  > $@.spoil 2>&1 || { tail -5 $@.spoil; exit 1; }
	@echo "occ_tile: targets with the cell area inflated"
	@! $(call targets,tile,$(CHECK_DIR)/targets_spoiled/final.odb,$(TILE_DIR)/final.spef,$@)
	@grep -q '^FAIL  tile_utilization ' $@.tmp
	@echo "static drop with no sign-off reports"
	@! python3 check/ir_split.py --reports $(CHECK_DIR)/targets_spoiled/no_reports >> $@.tmp 2>&1
	@grep '^FAIL  ir_split' $@.tmp
	@grep -q '^FAIL  ir_split_top .*no sign-off report' $@.tmp
	@grep -q '^FAIL  ir_split_tile .*no sign-off report' $@.tmp
	@mv $@.tmp $@

targets: $(CHECK_DIR)/targets_tile.log $(CHECK_DIR)/targets_top.log $(CHECK_DIR)/ir_split.log

targets-selftest: $(CHECK_DIR)/targets_selftest.log

# =============================================================================
# Nearest-wins loop of the splat banks
# =============================================================================
# The routed tile at the slow corner under its functional constraints, with
# the sign-off extraction where that run read this layout and the flow's
# otherwise: every bank's stored depth back to its own clock gates, as plain
# single-cycle paths with no exception. The self-test adds a multicycle path,
# a false path and a larger setup uncertainty to copies of the constraints,
# and must see each fail.
SPLAT_SDC_FILES = $(wildcard $(SDC_DIR)/occ_tile_*.sdc)
SPLAT_SPOILS    = multicycle false_path uncertainty

# splat_loop(work folder, spoil) is one shell command.
splat_loop = SPLAT_FLOW_DIR=$(TILE_DIR) SPLAT_SIGNOFF_DIR=$(SIGNOFF_OUT)/occ_tile \
             SPLAT_SDC=$(SDC_DIR)/occ_tile_func.sdc SPLAT_SDC_FILES="$(SPLAT_SDC_FILES)" \
             SPLAT_WORK=$(1) SPLAT_SPOIL=$(2) $(PNR_RUN) check/splat_loop.tcl

$(CHECK_DIR)/splat_loop.log: FORCE
	@$(call need_files,$(TILE_DIR)/final.v $(TILE_DIR)/final.def)
	@mkdir -p $(@D)
	@echo "occ_tile: splat loop"
	@$(call splat_loop,$(CHECK_DIR)/splat_loop,) > $@.tmp 2>&1 \
	  || { grep -E '^(FAIL|NOTE|SPLAT)|^      |Error' $@.tmp; exit 1; }
	@grep -E '^(PASS|NOTE|SPLAT)' $@.tmp
	@mv $@.tmp $@

$(CHECK_DIR)/splat_loop_selftest.log: FORCE
	@$(call need_files,$(TILE_DIR)/final.v $(TILE_DIR)/final.def)
	@mkdir -p $(@D)
	@rm -f $@.tmp
	@for spoil in $(SPLAT_SPOILS); do \
	  echo "occ_tile: splat loop with a spoiled $$spoil"; \
	  if $(call splat_loop,$(CHECK_DIR)/splat_spoiled_$$spoil,$$spoil) > $@.$$spoil 2>&1; then \
	    echo "the splat loop check passed with a spoiled $$spoil"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|SPLAT)' $@.$$spoil | sed "s/^/$$spoil: /" >> $@.tmp; \
	done
	@for item in multicycle:sdc_files multicycle:exceptions multicycle:single_cycle multicycle:path_report \
	             false_path:exceptions false_path:loop_paths false_path:slack uncertainty:slack; do \
	  grep -q "^$${item%%:*}: FAIL  $${item#*:} " $@.tmp || { echo "spoiled $$item not reported"; exit 1; }; \
	done
	@test $$(grep -c ': SPLAT LOOP FAIL' $@.tmp) = $(words $(SPLAT_SPOILS))
	@cat $@.tmp
	@mv $@.tmp $@

splat-loop: $(CHECK_DIR)/splat_loop.log

splat-loop-selftest: $(CHECK_DIR)/splat_loop_selftest.log

# =============================================================================
# Reset paths through the synchronizers' clear arcs
# =============================================================================
# The routed top at each corner under its functional constraints and on the
# sign-off extraction of the same layout, with the flops' clear arcs timed:
# each reset pin through its port's synchronizer to the handshake output that
# it forces low, held to exception E1. The self-test tightens E1 to 10 ps in
# a copy of the constraints, then leaves the clear arcs out, and must see
# every path fail, the second time with no path found.
RESET_ARCS_INPUTS  = $(TILE_DIR)/final.v $(TOP_DIR)/final.v $(TOP_DIR)/final.def \
                     $(SIGNOFF_OUT)/occ/report.json $(SDC_DIR)/occ_func.sdc $(SDC_DIR)/occ_ports.sdc $(TIMING_SETUP)
RESET_ARCS_OUTPUTS = smp_ready tri_ready msk_valid ring_out_valid
RESET_ARCS_SPOILS  = bound arcs

# Exception E1's bound in ps, one core period
RESET_BOUND = 741

# reset_arcs(corner, work folder, spoil) is one shell command.
reset_arcs = RESET_CORNER=$(1) RESET_FLOW_DIR=$(FLOW_DIR) RESET_SIGNOFF_DIR=$(SIGNOFF_OUT)/occ \
             RESET_SDC=$(SDC_DIR)/occ_func.sdc RESET_BOUND=$(RESET_BOUND) RESET_WORK=$(2) RESET_SPOIL=$(3) $(PNR_RUN) check/reset_arcs.tcl

$(CHECK_DIR)/reset_arcs_%.log: FORCE
	@$(call need_files,$(RESET_ARCS_INPUTS))
	@mkdir -p $(@D)
	@echo "occ: reset arcs, $* corner"
	@$(call reset_arcs,$*,$(CHECK_DIR)/reset_arcs_$*,) > $@.tmp 2>&1 \
	  || { grep -E '^(PASS|FAIL|NOTE|RESET)|Error' $@.tmp; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE|RESET)' $@.tmp
	@grep -q '^RESET ARCS PASS' $@.tmp
	@mv $@.tmp $@

$(CHECK_DIR)/reset_arcs_selftest.log: FORCE
	@$(call need_files,$(RESET_ARCS_INPUTS))
	@mkdir -p $(@D)
	@rm -f $@.tmp
	@for spoil in $(RESET_ARCS_SPOILS); do \
	  echo "occ: reset arcs with a spoiled $$spoil"; \
	  if $(call reset_arcs,slow,$(CHECK_DIR)/reset_arcs_spoiled_$$spoil,$$spoil) > $@.$$spoil 2>&1; then \
	    echo "the reset arcs check passed with a spoiled $$spoil"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|RESET)' $@.$$spoil | sed "s/^/$$spoil: /" >> $@.tmp; \
	done
	@for output in $(RESET_ARCS_OUTPUTS); do \
	  grep -q "^bound: FAIL  $$output .*against 10.0 ps.*maximum delay 10.0 ps, not $(RESET_BOUND) ps" $@.tmp \
	    || { echo "spoiled bound not reported at $$output"; exit 1; }; \
	  grep -q "^arcs: FAIL  $$output .*no timed path" $@.tmp \
	    || { echo "missing clear arcs not reported at $$output"; exit 1; }; \
	done
	@test $$(grep -c ': RESET ARCS FAIL' $@.tmp) = $(words $(RESET_ARCS_SPOILS))
	@cat $@.tmp
	@mv $@.tmp $@

reset-arcs: $(CHECK_DIR)/reset_arcs_slow.log $(CHECK_DIR)/reset_arcs_fast.log

reset-arcs-selftest: $(CHECK_DIR)/reset_arcs_selftest.log

.DEFAULT_GOAL := $(check_default_goal)
