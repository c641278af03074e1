# =============================================================================
# tools.mk : command lines of the tools behind each step
# =============================================================================

# Synthesis: a Tcl script, whose settings come from the environment
SYNTH_RUN   = gatesyn tools/synth.tcl

# Floorplan, scan, grid, pins and placement: OpenROAD commands and Tcl
PNR_RUN     = laypnr -no_init -no_splash -exit -threads $(NUM_CORES)

# Settings of the layout tool itself, which every stage sources after the
# design and its constraints are read
export PNR_SETUP = tools/pnr_setup.tcl

# Settings of the timer for sessions that only time a layout (flat timing)
export TIMING_SETUP = tools/timing_setup.tcl

# Pictures of a layout from its DEF
VIEW_RUN    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# GDS from the final DEF: a KLayout script, run by the Python that holds the
# klayout module
GDS_RUN     = $(PYTHON_EXE)

# Simulation: compiles and runs a testbench in four states, with the kit's
# models of the cells that the RTL instantiates; sim_run(top, files, timescale)
SIM_RUN     = poppy sim
sim_run     = $(SIM_RUN) --timescale $(3) $(foreach model,$(SIM_CELL_MODELS),-v $(model)) --top $(1) $(2)

# Sign-off
SIGNOFF_RUN = signoff run

# Gate-level simulation of a routed netlist with the kit's cell models, path
# delays and timing checks off; gate_sim_run(top, files, timescale)
GATE_SIM_RUN = $(SIM_RUN) -nospecify --threads 4
gate_sim_run = $(GATE_SIM_RUN) --timescale $(3) --top $(1) $(2)

# Equivalence of a final netlist with the RTL. The reference is written from
# the RTL with the given black boxes and without the given outputs:
# equiv_ref(top, libs, boxes, removed ports, output, sources)
EQUIV_REF_RUN = gatesyn ref
EQUIV_RUN     = eqcheck --config
equiv_ref   = $(EQUIV_REF_RUN) --top $(1) $(foreach lib,$(2),--lib $(lib)) \
              $(foreach box,$(3),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
              --findings $(5).findings -o $(5) $(6)

# The job file: equiv_job(top, libs, clocks, held inputs as NAME: VALUE).
# With more than one clock the control rule is off, so glitches and
# crossings are left to sign-off. The checker refuses a path through a link
# and inputs in its working folder, so it runs in the real folder with the
# inputs one folder below; only exit status 0 is a proof. An x that the RTL
# reads counts as a free value (golden_x: free) unless EQUIV_GOLDEN_X is
# dont_care, where it may be any value that serves.
EQUIV_GOLDEN_X = free
equiv_list  = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))
equiv_job   = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call equiv_list,$(2))|" \
                  -e "s|@CLOCKS@|$(call equiv_list,$(3))|" \
                  -e "s|@CONTROL_RULE@|$(if $(word 2,$(3)),off,on)|" \
                  -e "s|@CONSTANTS@|$(4)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
                  -e "s|^golden_x: free$$|golden_x: $(EQUIV_GOLDEN_X)|" \
                  -e "s|@THREADS@|$(NUM_CORES)|" tools/equiv_job.yaml

# The synthesis stages as the checker's hints: equiv_stages(stages, input
# folder). The reference's black boxes are added to every stage, since a
# stage that instantiates an undefined tile is not read.
equiv_stages = cp -r $(1) $(2)/stages && \
               for stage in $(2)/stages/*.v; do cat $(2)/ref.v.boxes >> $$stage; done

# One module's RTL against an earlier release's, from a synchronous reset
# held for two ticks. The new RTL is synthesized alone as the netlist, which
# is compared with the earlier RTL in mode reset and with its own RTL in
# mode replace: module_net(top, libs, threads, output, sources) and
# module_equiv_job(top, libs, clock, reset input, mode, threads)
MODULE_SYNTH_RUN = gatesyn --same-polarity
module_net       = $(MODULE_SYNTH_RUN) --top $(1) $(foreach lib,$(2),--lib $(lib)) --threads $(3) -o $(4) $(5)
module_equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call equiv_list,$(2))|" -e "s|@CLOCK@|$(3)|" \
                       -e "s|@RESET@|$(4)|" -e "s|@MODE@|$(5)|" -e "s|@THREADS@|$(6)|" \
                       -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/module_equiv_job.yaml

# Synthesis that follows an earlier build's choices (functional ECO): the
# level's script, with SYNTH_LIKE and SYNTH_CHOICES
ECO_SYNTH_RUN = gatesyn tools/eco_synth.tcl

# Comparison of two netlists register by register, for the registers whose
# next state a change of RTL moves: eco_compare_job(top, libs, clocks)
eco_compare_job = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call equiv_list,$(2))|" \
                      -e "s|@CLOCKS@|$(call equiv_list,$(3))|" -e "s|@THREADS@|$(NUM_CORES)|" \
                      tools/eco_compare_job.yaml

# The comparison's result in the flow's own words: whether any point
# changed, the changed points of start and patched netlist, and whether the
# list was cut short; eco_compare_result(compare folder, result file)
ECO_COMPARE_FILES  = tools/eco_compare_job.yaml tools/eco_compare_result.py
eco_compare_result = python3 tools/eco_compare_result.py $(1)/report.json $(2)
