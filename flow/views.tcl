# =============================================================================
# views.tcl : timing view, abstract and constraints of a routed level
# =============================================================================

set view_corner $env(VIEW_CORNER)
set corner_name [string toupper $view_corner]
set design      $env(DESIGN_NAME)

read_db $env(STAGE_INPUT)
foreach lib [concat $env(${corner_name}_LIB_FILES) $env(${corner_name}_MACRO_LIB_FILES)] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The design that places this level times the driver of each input itself,
# so the timing view is written from a copy of the constraints without
# set_driving_cell, with the files that they source written in.
proc sdc_text {file} {
  set text    ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    if {[regexp {^\s*source\s+([^/$\s]\S*)\s*$} $line -> sourced]} {
      append text [sdc_text $sourced]
    } else {
      append text $line "\n"
    }
  }
  close $channel
  return $text
}

set clock_tree_built 1
if {[info exists env(VIEW_LIB)]} {
  set sdc_file [file rootname $env(VIEW_LIB)]_no_driver.sdc
  set channel  [open $sdc_file w]
  puts -nonewline $channel [sdc_text $env(VIEW_SDC)]
  close $channel
  read_sdc $sdc_file
} else {
  read_sdc $env(VIEW_SDC)
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The clock is propagated, so that the timing view carries the insertion
# delay of the level's own tree.
if {[info exists env(VIEW_LIB)]} {
  source $env(SET_RC_TCL)
  extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
  report_clock_latency -digits 1 > [file rootname $env(VIEW_LIB)]_latency.txt
  write_timing_model -library_name ${design}_$view_corner -cell_name $design $env(VIEW_LIB)
}

if {[info exists env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
}

if {[info exists env(VIEW_SDC_OUT)]} {
  write_sdc $env(VIEW_SDC_OUT)
}
