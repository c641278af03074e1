# =============================================================================
# pins.tcl : tile pins on its spine edge
# =============================================================================

source flow/setup.tcl

# -----------------------------------------------------------------------------
# Frozen pins
# -----------------------------------------------------------------------------
# A released tile keeps its pins where its pin map (PIN_MAP, written by
# flow/pin_map.tcl from the routed layout) has them; the placer below serves
# a tile without a map.
if {[file exists $env(PIN_MAP)]} {
  source flow/pins_frozen.tcl
  place_frozen_pins $env(PIN_MAP)
} else {
  # Spine edge:
  # Every signal pin lies on the south edge, which faces the spine in the north
  # row; the south row is mirrored. The clock pin stands in the middle of the
  # edge, under the root of the tile's tree.
  set die [$block getDieArea]
  place_pin -pin_name clk -layer M5 -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] 0]

  set_io_pin_constraint -direction input  -region bottom:*
  set_io_pin_constraint -direction output -region bottom:*

  # Buses keep their bits together and in order, so that the spine wiring of
  # every tile is alike.
  foreach bus {slot_data tri_data mask_data scan_in scan_out} {
    set_io_pin_constraint -pin_names [get_ports "$bus\[*\]"] -group -order
  }

  # Pins stand three M5 tracks apart, not two, so that the top's wires have a
  # free track on each side of a pin to reach it. At two tracks the router left
  # 236 to 474 violations along the north row's pin edge, mostly M4 line ends
  # of the jogs into the pins.
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.08 \
    -min_distance 3 -min_distance_in_tracks
}

write_db $env(STAGE_OUTPUT)
