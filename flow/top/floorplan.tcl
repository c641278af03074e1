# =============================================================================
# floorplan.tcl : top outline, tile array, spine and center column
# =============================================================================

source flow/setup.tcl
source flow/outline.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The tile's abstract gives its size; the outline is exactly 2:1, and the
# center column takes what the row of tiles leaves, on the tile grid.
set tile_master [[ord::get_db] findMaster occ_tile]
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]

set height [top_height $tile_height]
set width  [expr {2 * $height}]
set center [snap_down [center_width $tile_width $tile_height] $tile_grid]

set west_tiles   [expr {($row_tiles + 1) / 2}]
set center_left  [expr {$margin + $west_tiles * ($tile_width + $channel) - $channel}]
set center_right [expr {$center_left + $center}]
set spine_bottom [expr {$margin + $tile_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]

puts [format "top %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um, center column %.3f um" \
  [um $width] [um $height] [um $tile_width] [um $tile_height] [um $spine_height] [um $center]]

initialize_floorplan \
  -die_area  [list 0 0 [um $width] [um $height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$width - $margin}]] [um [expr {$height - $margin}]]] \
  -site $env(PLACE_SITE)

source $env(MAKE_TRACKS)

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# Tiles are numbered west to east, north row first; the west half of a row
# takes the extra tile when a row is odd. The north row stands on the spine
# with its pins down; the south row is mirrored so that its pins face up.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_tile"} continue
  regexp {g_tile\\?\[([0-9]+)} [$inst getName] -> tile
  set row    [expr {$tile / $row_tiles}]
  set column [expr {$tile % $row_tiles}]

  set x [expr {$margin + $column * ($tile_width + $channel)}]
  if {$column >= $west_tiles} {
    set x [expr {$center_right + ($column - $west_tiles) * ($tile_width + $channel)}]
  }
  if {$row == 0} {
    set y $spine_top
    set orientation R0
  } else {
    set y $margin
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
# Rows stay only in the top's logic regions, the spine and the center column;
# the channels between tiles are left plain. The row that touches a tile's
# spine edge is cut too: its outer rail lies on the tile's edge, where the
# tile's obstructions leave no room for vias up to the straps, and it would
# be fed only from the channels and the center column.
tapcell -distance 25 -tapcell_master $env(TAP_CELL_NAME) -endcap_master $env(TAP_CELL_NAME) \
  -halo_width_x [um [expr {$channel / 2}]] -halo_width_y [um [expr {$row_height / 2}]] \
  -row_min_width [um $channel]

write_db $env(STAGE_OUTPUT)
