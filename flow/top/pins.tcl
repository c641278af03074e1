# =============================================================================
# pins.tcl : top pins by interface and edge
# =============================================================================

source flow/setup.tcl
source flow/outline.tcl

# -----------------------------------------------------------------------------
# Frozen pins
# -----------------------------------------------------------------------------
# A released top keeps its pins where its pin map (PIN_MAP, written by
# flow/pin_map.tcl from the routed layout) has them; the placer below, by
# interface and edge, serves a top without a map.
if {[file exists $env(PIN_MAP)]} {
  source flow/pins_frozen.tcl
  place_frozen_pins $env(PIN_MAP)
} else {
  # Logic regions:
  # The spine is the band of rows at mid height, and the center column the
  # rows between the tiles of each row; both are found from the rows.
  set die [$block getDieArea]
  set spine_bottom [expr {([$die yMax] - $spine_height) / 2}]
  set spine_top    [expr {$spine_bottom + $spine_height}]

  set center_left  [$die xMax]
  set center_right [$die xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} {
      set center_left  [expr {min($center_left, [$box xMin])}]
      set center_right [expr {max($center_right, [$box xMax])}]
    }
  }

  set spine_span  "[um $spine_bottom]-[um $spine_top]"
  set center_span "[um $center_left]-[um $center_right]"
  puts "spine $spine_span um, center column $center_span um"

  # Edges:
  # Samples enter on the west end of the spine and masks leave on its east
  # end. Triangles enter over the north half of the center column; clocks,
  # resets, the ring and scan sit under its south half.
  set_io_pin_constraint -region left:$spine_span   -pin_names [get_ports {smp_*}]
  set_io_pin_constraint -region right:$spine_span  -pin_names [get_ports {msk_*}]
  set_io_pin_constraint -region top:$center_span   -pin_names [get_ports {tri_*}]
  set_io_pin_constraint -region bottom:$center_span \
    -pin_names [get_ports {clk rst_n ring_* scan_*}]

  place_pins -hor_layers $env(IO_PLACER_H) -ver_layers $env(IO_PLACER_V)
}

write_db $env(STAGE_OUTPUT)
