# =============================================================================
# image.tcl : layout picture of a stage's DEF
# =============================================================================

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS) $env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set width 1600
if {[info exists env(IMAGE_WIDTH)]} {
  set width $env(IMAGE_WIDTH)
}
save_image -width $width $env(IMAGE_FILE)
