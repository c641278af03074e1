# =============================================================================
# targets.tcl : routed level against area, Vt, outline and clock targets
# =============================================================================

set level    $env(TARGETS_LEVEL)
set failures 0

read_db $env(TARGETS_DB)
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Items listed in signoff/pending under their own key print OPEN
set open_items {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
    lappend open_items $key
  }
}
close $pending

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } elseif {"$::env(PENDING_PREFIX)$name" in $::open_items} {
    puts [format "OPEN  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Fillers are left out of every count, taps only out of the Vt share, and
# tiles are counted at their own level.
set cell_area 0.0
set cells     0
set slvt      0
set tiles     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  if {[string match FILLER* $name]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  result 0 ${level}_slvt_share "no cells in $env(TARGETS_DB)"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= 28.0}] ${level}_slvt_share \
    [format "%.1f%% SLVT, %d of %d cells, limit 28%%" $share $slvt $cells]
}

# -----------------------------------------------------------------------------
# Tile: utilization
# -----------------------------------------------------------------------------
# The tile is sized to stand at 68% once routed, and the check allows two
# points either way for the repair that the sizing can only estimate.
if {$level eq "tile"} {
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  result [expr {abs($utilization - 68.0) <= 2.0}] tile_utilization \
    [format "%.1f%% of the core, %.1f um2 of cells, target 68%% +/- 2" \
      $utilization [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}]]
}

# -----------------------------------------------------------------------------
# Top: outline and channels
# -----------------------------------------------------------------------------
if {$level eq "top"} {
  set die [$block getDieArea]
  result [expr {[$die dx] == 2 * [$die dy]}] outline_ratio \
    [format "%.3f x %.3f um, ratio %.4f, target 2:1 exactly" \
      [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]]

  # Each row's west part holds the extra tile when the row is odd, and the
  # center column follows it; every other gap is a plain channel.
  set row_tiles [expr {$env(TILES) / 2}]
  set west_tiles [expr {($row_tiles + 1) / 2}]
  set mid [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {north {} south {}}
  foreach inst $tiles {
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] >= $mid ? "north" : "south"}] [list [$box xMin] [$box xMax]]
  }
  set widest 0
  set problems {}
  foreach row {north south} {
    set boxes [lsort -integer -index 0 [dict get $rows $row]]
    if {[llength $boxes] != $row_tiles} {
      lappend problems "$row row has [llength $boxes] tiles"
      continue
    }
    for {set index 1} {$index < $row_tiles} {incr index} {
      if {$index == $west_tiles} continue
      set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  result [expr {[llength $problems] == 0 && [um $widest] <= 12.0}] tile_channels \
    [string trim [format "widest plain channel %.3f um, limit 12 um; %s" [um $widest] [join $problems "; "]] "; "]
}

# -----------------------------------------------------------------------------
# Tile: clock insertion and skew
# -----------------------------------------------------------------------------
# Nominal delays at the slow corner on the extracted wires, from an ideal
# edge at the clock pin, as the tile's timing view carries them. Both figures
# take the late arrival at each register, so that the skew compares like
# with like. The top's tree skews its own registers on purpose and is judged
# by the flat timing check instead.
if {$level eq "tile"} {
  foreach lib $env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_spef $env(TARGETS_SPEF)
  create_clock -name clk -period 741 [get_ports clk]
  set_propagated_clock [all_clocks]

  # Spare flops have their clock pins tied and join no tree
  set arrivals {}
  set named    {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match spare_* [get_full_name $cell]]} continue
    if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend named [list [lindex $arrivals end] [get_full_name $cell]]
    }
  }
  set registers [llength $arrivals]
  if {$registers == 0 || [lsearch -not -regexp $arrivals {^[0-9.]+$}] >= 0} {
    result 0 tile_clock_insertion "clock arrival missing at some of $registers registers"
  } else {
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean     [expr {[::tcl::mathop::+ {*}$arrivals] / double($registers)}]
    result [expr {$latest <= 120.0}] tile_clock_insertion \
      [format "%.1f to %.1f ps, mean %.1f ps, at %d registers, limit 120 ps" \
        $earliest $latest $mean $registers]
    set order [lsort -real -index 0 $named]
    result [expr {$latest - $earliest <= $env(CTS_MAX_SKEW)}] tile_clock_skew \
      [format "%.1f ps at %d registers, limit %s ps, the clock tree's bound; earliest %s, latest %s" \
        [expr {$latest - $earliest}] $registers $env(CTS_MAX_SKEW) \
        [lindex $order 0 1] [lindex $order end 1]]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
  puts "TARGETS FAIL ($level): $failures missed"
  exit 1
}
puts "TARGETS PASS ($level)"
exit 0
