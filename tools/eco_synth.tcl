# =============================================================================
# eco_synth.tcl : gatesyn script, synthesis that follows an earlier build
# =============================================================================

# The level's own script runs unchanged. With SYNTH_LIKE set, every
# operator that stays the same is built as the earlier build's choices file
# says, so the cones of unchanged registers keep their gates; with
# SYNTH_CHOICES set, this build's choices are written for a later one.
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  rename synthesize synthesize_as_written
  proc synthesize {args} {
    global env
    synthesize_as_written {*}$args -like $env(SYNTH_LIKE)
  }
}

source tools/synth.tcl

if {[info exists env(SYNTH_CHOICES)] && $env(SYNTH_CHOICES) ne ""} {
  report_choices > $env(SYNTH_CHOICES)
}
