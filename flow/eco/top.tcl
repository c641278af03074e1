# =============================================================================
# top.tcl : release 1.1 top layout for the ECO tile
# =============================================================================

# The top's cells, pins, wires and fill stay those of release 1.1, so its
# netlist and parasitics are written again unchanged. The ECO tile's pins
# are those of release 1.1; its abstract, timing views and GDS join the top
# in sign-off, the views and the GDS merge.
read_db $env(STAGE_INPUT)

write_db  $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def
