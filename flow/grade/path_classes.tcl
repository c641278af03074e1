# =============================================================================
# path_classes.tcl : worst setup path of each class, slow corner
# =============================================================================

set corner_libs [concat $env(SLOW_LIB_FILES) $env(SLOW_MACRO_LIB_FILES)]
set clock_tree_built [expr {$env(CLASS_PROPAGATED) eq "1"}]
source flow/setup.tcl

# An extraction where one is given, otherwise the placement's estimate
if {$env(CLASS_SPEF) ne ""} {
  read_spef $env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_sdc $env(SDC_FILE)
}

# -----------------------------------------------------------------------------
# Classes by start and end, first match wins
# -----------------------------------------------------------------------------
# Each entry: class, start pattern, end pattern, as globs on full names,
# with a port named port:NAME.
if {$env(LEVEL) eq "tile"} {
  set classes {
    {splat_loop     u_splat.*          u_splat.*}
    {subtractor     *                  u_ztest.diff_q*}
    {ztest          *                  u_ztest.*}
    {raster         *                  u_raster.*}
    {input_links    port:*             *}
    {output_links   *                  port:*}
    {triangle_queue *                  u_tri_queue.*}
    {pack           *                  u_pack.*}
    {other          *                  *}
  }
} else {
  set classes {
    {sample_inputs  port:smp_*         *}
    {sample_ready   *                  port:smp_ready}
    {tile_inputs    *                  g_tile*}
    {tile_outputs   g_tile*            *}
    {mask_gather    *                  u_mask_*}
    {mask_port      *                  port:msk_*}
    {triangle_bus   *                  u_tri_path.*}
    {triangle_port  port:tri_*         *}
    {dispatch       *                  u_dispatch.*}
    {other          *                  *}
  }
}

proc label {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port:$name
  }
  return $name
}

# -----------------------------------------------------------------------------
# Worst endpoint of each class
# -----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $env(CLASS_SLACK_MAX)]
set worst [dict create]
set count [dict create]
foreach path $paths {
  set start [label [get_property $path startpoint]]
  set end   [label [get_property $path endpoint]]
  foreach entry $classes {
    lassign $entry class start_pattern end_pattern
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} break
  }
  dict incr count $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path slack] $start $end]
  }
}

puts [format "%-15s %9s %6s  %s" class "slack ps" ends "start -> end"]
foreach entry $classes {
  set class [lindex $entry 0]
  if {![dict exists $worst $class]} {
    puts [format "%-15s %9s %6d" $class "-" 0]
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts [format "%-15s %9.1f %6d  %s -> %s" $class $slack [dict get $count $class] $start $end]
}
puts "ends counted with slack under $env(CLASS_SLACK_MAX) ps"

# -----------------------------------------------------------------------------
# Reach of a spare
# -----------------------------------------------------------------------------
# Registers whose data pins keep at least CLASS_SPARE_SLACK ps of setup, the
# margin that a one-gate fix from a spare cluster takes (spares aside)
set registers 0
set reached   0
foreach pin [all_registers -data_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[string match spare_* $name] || ![string match */D $name]} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} continue
  incr registers
  if {$slack >= $env(CLASS_SPARE_SLACK)} {
    incr reached
  }
}
puts [format "registers with %s ps of setup or more at their data pins: %d of %d (%.1f%%)" \
  $env(CLASS_SPARE_SLACK) $reached $registers [expr {100.0 * $reached / max($registers, 1)}]]
