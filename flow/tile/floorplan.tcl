# =============================================================================
# floorplan.tcl : tile outline, rows, tracks and taps
# =============================================================================

source flow/setup.tcl
source flow/outline.tcl

# -----------------------------------------------------------------------------
# Cell area after the scan swap
# -----------------------------------------------------------------------------
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core holds the routed cells at CORE_UTILIZATION. Its width is the
# largest that still leaves the top's center column its width, so the tile's
# aspect follows from the top's 2:1 outline.
set core_area   [expr {$cell_area * $env(ROUTING_GROWTH) / ($env(CORE_UTILIZATION) / 100.0)}]
set core_margin [snap_up [dbu $env(TILE_CORE_MARGIN)] [lcm $site_width $row_height]]
set center_min  [dbu $env(CENTER_COLUMN)]

proc tile_height {tile_width} {
  set core_width [expr {$tile_width - 2 * $::core_margin}]
  return [expr {[snap_up [expr {$::core_area / $core_width}] $::row_height] + 2 * $::core_margin}]
}

set tile_width [snap_up [expr {sqrt($core_area) / 2}] $tile_grid]
while {[center_width [expr {$tile_width + $tile_grid}] [tile_height [expr {$tile_width + $tile_grid}]]] >= $center_min} {
  incr tile_width $tile_grid
}
set tile_height [tile_height $tile_width]

# A drop-in grade keeps its release's outline (width and height in um)
if {$env(TILE_OUTLINE) ne ""} {
  lassign $env(TILE_OUTLINE) width height
  set tile_width  [dbu $width]
  set tile_height [dbu $height]
}

puts [format "cell area %.1f um2, core %.1f um2" [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}]]
puts [format "tile %.3f x %.3f um, top %.3f x %.3f um, center column %.3f um, spine %.3f um" \
  [um $tile_width] [um $tile_height] \
  [um [expr {2 * [top_height $tile_height]}]] [um [top_height $tile_height]] \
  [um [center_width $tile_width $tile_height]] [um $spine_height]]

initialize_floorplan \
  -die_area [list 0 0 [um $tile_width] [um $tile_height]] \
  -core_area [list [um $core_margin] [um $core_margin] \
                   [um [expr {$tile_width - $core_margin}]] [um [expr {$tile_height - $core_margin}]]] \
  -site $env(PLACE_SITE)

source $env(MAKE_TRACKS)

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $env(TAP_CELL_NAME) -endcap_master $env(TAP_CELL_NAME)

write_db $env(STAGE_OUTPUT)
