# =============================================================================
# pins_frozen.tcl : place a level's signal pins from its pin map
# =============================================================================
#
# The map (flow/LEVEL/pins.map, written by flow/pin_map.tcl) gives each
# signal pin its layer and box in database units. Each pin gets that box,
# with its placement fixed (FIRM, written FIXED in DEF). A line that does not
# parse, a pin given twice, a pin that the netlist does not have, a signal
# pin that the map leaves out or a map in other units stops the stage: the
# map is then written again from a layout of the new interface. The
# floorplan check reads the map with the same procedure.

# The map as a dictionary: pin name to {layer xMin yMin xMax yMax}
proc read_pin_map {map_file} {
  set block [ord::get_db_block]
  set pins  [dict create]
  set units ""
  set channel [open $map_file]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^units\s+(\d+)\s*$} $line -> units]} {
      if {$units != [$block getDbUnitsPerMicron]} {
        error "$map_file:$number: map in $units units a micron, the database has [$block getDbUnitsPerMicron]"
      }
      continue
    }
    if {![regexp {^pin\s+(\S+)\s+(M\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} \
            $line -> name layer x1 y1 x2 y2]} {
      error "$map_file:$number: line not understood: $line"
    }
    if {$units eq ""} {
      error "$map_file:$number: pin before the units line"
    }
    if {[dict exists $pins $name]} {
      error "$map_file:$number: pin $name given twice"
    }
    dict set pins $name [list $layer $x1 $y1 $x2 $y2]
  }
  close $channel
  if {[dict size $pins] == 0} {
    error "$map_file: no pin"
  }
  return $pins
}

# Signal pins of the block that the map leaves out
proc pins_not_in_map {pins} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  return $missing
}

proc place_frozen_pins {map_file} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set pins  [read_pin_map $map_file]
  dict for {name shape} $pins {
    lassign $shape layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$map_file: the netlist has no pin $name"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "$map_file: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  set missing [pins_not_in_map $pins]
  if {[llength $missing] > 0} {
    error "$map_file: [llength $missing] signal pins not in the map: [lrange $missing 0 9]"
  }
  puts "pins: [dict size $pins] signal pins placed from $map_file"
}
