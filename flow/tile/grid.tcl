# =============================================================================
# grid.tcl : tile power grid, supply pins on M6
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
# Rails and straps
# -----------------------------------------------------------------------------
# M1 and M2 follow the rails. M5 and M6 straps at 5.4 um carry the tile's
# share of the drop (1.0%); the M6 straps are the tile's supply pins, which
# the top's M7 straps meet over the tile.
define_pdn_grid -name core -voltage_domains CORE -pins $env(TILE_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $env(STAGE_OUTPUT)
