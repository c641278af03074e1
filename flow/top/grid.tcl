# =============================================================================
# grid.tcl : top power grid, M7 to M9 over the tiles
# =============================================================================

source flow/setup.tcl

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cells and the whole die
# -----------------------------------------------------------------------------
# The spine keeps M4 to M6 for its buses, so the rails rise straight to M7.
# M7 straps stand between the top's vertical signal tracks; M8 and M9 carry
# the supply over the whole die. The cut pitches keep the via arrays to the
# spacing of the deck. The straps stand close, since each bump feeds the
# mesh at one point and the tiles draw their current through it too.
define_pdn_grid -name core -voltage_domains CORE -pins $env(TOP_SUPPLY_LAYER)
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4   -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width $env(TOP_M8_WIDTH) -spacing $env(TOP_M8_SPACING) \
                -pitch $env(TOP_M8_PITCH) -offset $env(TOP_M8_OFFSET)
add_pdn_stripe  -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# Each tile's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells occ_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $env(STAGE_OUTPUT)
