# =============================================================================
# setup.tcl : design, libraries and constraints for every stage
# =============================================================================

set_thread_count $env(NUM_CORES)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# A stage starts from the previous stage's database, the first from the
# synthesized netlist.
set stage_input $env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS) $env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
}

# The slow corner, unless the stage names another library set or several
# corners (stage_corners), each with its macros' views
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    set name [string toupper $corner]
    foreach lib [concat $env(${name}_LIB_FILES) $env(${name}_MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  if {![info exists corner_libs]} {
    set corner_libs [concat $env(SLOW_LIB_FILES) $env(MACRO_LIB_FILES)]
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
}

if {[file extension $stage_input] ne ".odb"} {
  read_verilog $stage_input
  link_design $env(DESIGN_NAME)
}

# -----------------------------------------------------------------------------
# Constraints and wires
# -----------------------------------------------------------------------------
read_sdc $env(SDC_FILE)
source $env(SET_RC_TCL)
set_dont_use [concat $env(DONT_USE_CELLS) $env(LAYOUT_DONT_USE)]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Settings of the layout tool itself, if it has any, among them the tool's
# own options for hold repair
set hold_repair_options {}
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}
