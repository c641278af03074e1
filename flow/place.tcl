# =============================================================================
# place.tcl : placement with the scan chains stitched
# =============================================================================

source flow/setup.tcl
source flow/scan_stitch.tcl

set reports $env(REPORTS_DIR)

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source flow/$env(LEVEL)/chains.tcl

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Each port with loads or a driver meets a buffer of its own, so that no gate
# or tile pin drives or is driven from a pin; clocks are left to the tree.
# The buffers are kept from repair, which would otherwise take them out
# where timing allows, and so are the nets between port and buffer. A hold
# buffer there delays every load of the port: at the sample port it delayed
# the skid's head entry, whose setup was short, for the sake of its tail
# entry, whose clock came late.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if {![llength $cells]} continue
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    set buffer [lindex $cells 0]
  } else {
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $env(PORT_BUFFER_CELL) \
                  -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set buffer [$block findInst [get_full_name $buffer]]
  }
  $buffer setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Placement with the chains
# -----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area > $reports/place_area.txt
report_wns > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_worst_slack -min > $reports/place_hold_wns.txt

# Cells by threshold voltage, taps and endcaps aside
set vt_count [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
set report [open $reports/place_vt.txt w]
dict for {vt count} $vt_count {
  puts $report [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "all %7d" $cells]
close $report

if {$env(LEVEL) eq "top"} {
  source flow/top/spine_cut.tcl
}

write_db  $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A global route of the placed design, for its overflow only; the database
# is already written without it.
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set congestion $reports/place_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
report_wire_length -summary -global_route > $reports/place_wires.txt

# The report lists each overfull place; it is written only where there is one.
set overflow 0
if {[file exists $congestion]} {
  set overflow [llength [regexp -all -inline -line {^\s*violation type:} [read [open $congestion]]]]
  if {!$overflow} {
    error "$congestion: no overfull place could be read"
  }
}
set report [open $reports/place_overflow.txt w]
puts $report "overflowing places: $overflow"
close $report
