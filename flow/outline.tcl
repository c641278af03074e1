# =============================================================================
# outline.tcl : grids, spine height and tile outline of the top
# =============================================================================

# -----------------------------------------------------------------------------
# Grids
# -----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc pitch {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$layer getPitchY]
  }
  return [$layer getPitchX]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# Tiles stand on the common grid of sites and M5 tracks, so that their pins
# meet the top's tracks in either orientation. Sizes below are in DBU.
set tile_grid [lcm $site_width [pitch M5]]

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
}

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step + 1e-9)) * $step}]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# -----------------------------------------------------------------------------
# Spine
# -----------------------------------------------------------------------------
# The east-west nets at the busiest cut may take a share of the M4 and M6
# tracks; the height is rounded up to whole rows.
set tracks_per_um [expr {1.0 / [um [pitch M4]] + 1.0 / [um [pitch M6]]}]
set spine_height  [snap_up [dbu [expr {$env(SPINE_CUT_NETS) / ($env(SPINE_TRACK_SHARE) * $tracks_per_um)}]] $row_height]

# -----------------------------------------------------------------------------
# Top outline
# -----------------------------------------------------------------------------
# Two rows of TILES/2 tiles face the spine; a center column splits each row,
# and the outline is exactly twice as wide as it is high:
#   width  = n * tile_width + (n - 2) * channel + center + 2 * margin
#   height = 2 * tile_height + spine + 2 * margin
set row_tiles [expr {$env(TILES) / 2}]
set channel   [snap_up [dbu $env(TILE_CHANNEL)] $tile_grid]
set margin    [snap_up [dbu $env(DIE_MARGIN)] [lcm $tile_grid $row_height]]

proc top_height {tile_height} {
  return [expr {2 * $tile_height + $::spine_height + 2 * $::margin}]
}

proc center_width {tile_width tile_height} {
  set width [expr {2 * [top_height $tile_height]}]
  return [expr {$width - $::row_tiles * $tile_width - ($::row_tiles - 2) * $::channel - 2 * $::margin}]
}
