# =============================================================================
# abstract.tcl : tile LEF and Liberty view of one corner
# =============================================================================

# The top already times the driver of each tile pin, so the view is written
# without the SDC's driving cell. The clock is propagated, so that the view
# carries the tile's insertion delay.
set view_corner      $env(VIEW_CORNER)
set corner_libs      $env([string toupper $view_corner]_LIB_FILES)
set sdc_no_driver    1
set clock_tree_built 1

source flow/setup.tcl

extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
report_clock_latency -digits 1 > [file rootname $env(STAGE_OUTPUT)]_latency.txt
write_timing_model -library_name occ_tile_$view_corner -cell_name occ_tile $env(STAGE_OUTPUT)

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
# The tile owns M1 to M6 over its whole area, also the layers that only its
# routing will use, so each of them is blocked in the abstract. The pin layer
# stays open in a strip along the spine edge, where the top's wires reach the
# pins. M1 and M2 stay open in half the core margin along that edge, which
# the tile leaves empty on those layers, because the rails of the top's
# spine rows overlap the tile's edge by half their width.
if {$view_corner eq "slow"} {
  set die       [$block getDieArea]
  set pin_edge  [ord::microns_to_dbu 0.27]
  set rail_edge [ord::microns_to_dbu [expr {$env(TILE_CORE_MARGIN) / 2}]]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set bottom [$die yMin]
    if {$name eq "M5"} {
      set bottom [expr {$bottom + $pin_edge}]
    } elseif {$name in {M1 M2}} {
      set bottom [expr {$bottom + $rail_edge}]
    }
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] $bottom [$die xMax] [$die yMax]
  }
  write_abstract_lef [file dirname $env(STAGE_OUTPUT)]/occ_tile.lef
}
