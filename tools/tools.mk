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

# Pictures of a layout from its DEF
VIEW_RUN    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# GDS from the final DEF: a KLayout script, run by the Python that holds the
# klayout module
GDS_RUN     = $(PYTHON_EXE)

# Simulation: compiles and runs a testbench in four states, with the kit's
# models of the cells that the RTL instantiates; sim_run(top, files, timescale)
SIM_RUN     = poppy sim
sim_run     = $(SIM_RUN) --timescale $(3) $(foreach model,$(SIM_CELL_MODELS),-v $(model)) --top $(1) $(2)

# Equivalence of a netlist with the RTL
EQUIV_RUN   = eqcheck --config

# Sign-off
SIGNOFF_RUN = signoff run

# Gate-level simulation of a routed netlist with the kit's cell models, path
# delays and timing checks off; gate_sim_run(top, files, timescale)
GATE_SIM_RUN = $(SIM_RUN) -nospecify --threads 4
gate_sim_run = $(GATE_SIM_RUN) --timescale $(3) --top $(1) $(2)
