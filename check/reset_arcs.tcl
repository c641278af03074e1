# =============================================================================
# reset_arcs.tcl : reset pins to forced handshake outputs, one corner
# =============================================================================

set corner      $env(RESET_CORNER)
set flow_dir    $env(RESET_FLOW_DIR)
set signoff_dir $env(RESET_SIGNOFF_DIR)
set sdc_file    $env(RESET_SDC)
set work_dir    $env(RESET_WORK)
set spoil       [expr {[info exists env(RESET_SPOIL)] ? $env(RESET_SPOIL) : ""}]
set failures    0

# Exception E1 of the top's constraints
set bound $env(RESET_BOUND)

# Output, reset pin and the synchronizer whose clear arc forces the output
set forced_outputs {
  smp_ready      rst_n      u_west_reset_sync
  tri_ready      rst_n      u_north_reset_sync
  msk_valid      rst_n      u_east_reset_sync
  ring_out_valid ring_rst_n u_ring_reset_sync
}

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    puts [format "FAIL  %-16s %s" $name $detail]
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "RESET ARCS FAIL ($::corner, $::failures items)"
    exit 1
  }
  puts "RESET ARCS PASS ($::corner)"
  exit 0
}

switch $corner {
  slow    { set spef_corner SS }
  fast    { set spef_corner FF }
  default { error "RESET_CORNER must be slow or fast, not $corner" }
}

file mkdir $work_dir

# -----------------------------------------------------------------------------
# Parasitics of sign-off
# -----------------------------------------------------------------------------
# Sign-off's own extraction of the top at this corner, taken only where that
# run read the present final.def.
set spef   $signoff_dir/parasitics/$spef_corner.spef
set report $signoff_dir/report.json
set signed ""
if {[file readable $report]} {
  set channel [open $report]
  # The report also names the start layout of a [frozen] table, so the key
  # must be this build's DEF exactly
  regsub -all {[][{}()*+?.\\^$|]} $flow_dir/occ/final.def {\\&} key
  regexp [format {"%s":\s*"([0-9a-f]{64})"} $key] [read $channel] -> signed
  close $channel
}
set current ""
if {[file readable $flow_dir/occ/final.def]} {
  set current [lindex [exec sha256sum $flow_dir/occ/final.def] 0]
}
if {![file readable $spef] || $current eq "" || $signed ne $current} {
  result 0 parasitics "no sign-off extraction of the present layout of occ ($spef)"
  finish
}
puts "NOTE  parasitics of occ from $spef"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Each tile links to its routed netlist. No reset path enters a tile, so the
# tiles' own parasitics are not read.
foreach lib $env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $flow_dir/occ_tile/final.v
read_verilog $flow_dir/occ/final.v
if {![link_design -hier -no_black_boxes occ]} {
  result 0 link "a cell of the netlists is in no Liberty file"
  finish
}
read_spef $spef

# Drivers that the extraction leaves wholly or partly without parasitics,
# listed with their brackets escaped
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  result 0 parasitics "annotation report not understood"
  finish
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}

# -----------------------------------------------------------------------------
# Constraints and timer settings
# -----------------------------------------------------------------------------
# Self-test only: a copy of the constraints with E1 tightened to 10 ps.
if {$spoil eq "bound"} {
  set spoiled $work_dir/[file tail $sdc_file]
  set channel [open $sdc_file]
  set text    [read $channel]
  close $channel
  set channel [open $spoiled w]
  puts $channel "$text\nset_max_delay 10 -ignore_clock_latency -from \[get_ports {rst_n ring_rst_n}\]"
  close $channel
  puts "NOTE  constraints spoiled for the self-test: E1 at 10 ps"
  set sdc_file $spoiled
} elseif {$spoil ni {"" arcs}} {
  error "RESET_SPOIL must be bound or arcs, not $spoil"
}

set clock_tree_built 1
read_sdc $sdc_file

if {![info exists env(TIMING_SETUP)] || ![file readable $env(TIMING_SETUP)]} {
  result 0 timer_setup "no readable timer settings (TIMING_SETUP)"
  finish
}
source $env(TIMING_SETUP)

# The timer leaves the flops' preset and clear arcs out unless told, so no
# path would run from a reset pin through a synchronizer to an output. The
# self-test's arcs spoil leaves them out and must find no path.
if {$spoil eq "arcs"} {
  puts "NOTE  clear arcs left out for the self-test"
} else {
  set sta_preset_clear_arcs_enabled 1
}

# -----------------------------------------------------------------------------
# Forced outputs
# -----------------------------------------------------------------------------
# With the clear arcs timed, E1 holds each path from the fall of the reset
# pin to the fall of the output as a maximum delay. The arrival counts from
# the pin, which has no input delay. The timer also takes the output's own
# output delay off the bound, but that delay counts from a clock edge and
# the assertion has none, so the check holds the time from pin to port to
# E1's one clock period and prints the timer's slack beside it. A path that
# is not under E1 fails.
foreach {output reset synchronizer} $forced_outputs {
  set ends [find_timing_paths -path_delay max -fall_from [get_ports $reset] -fall_to [get_ports $output]]
  if {![llength $ends]} {
    result 0 $output "no timed path from the fall of $reset through a clear arc"
    continue
  }
  set end [lindex $ends 0]

  # Clear arc of the synchronizer, and parasitics of every net on the way
  set points [get_property $end points]
  set flop   ""
  set bare   {}
  set previous ""
  foreach point $points {
    set pin  [get_property $point pin]
    set name [get_full_name $pin]
    if {[regexp {^(.*)/QN?$} $name -> cell] && $previous eq "$cell/RESETN"} {
      set flop $cell
    }
    set is_port [expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]]}]
    set drives  [expr {$is_port ? [get_property $pin direction] eq "input"
                                : [get_property $pin direction] eq "output"}]
    if {$drives && [dict exists $unannotated $name]} {
      lappend bare $name
    }
    set previous $name
  }

  # Bound, delays and slack as the timer prints them
  with_output_to_variable path_report [list report_checks -path_delay max \
    -fall_from [get_ports $reset] -fall_to [get_ports $output] -format full -digits 2]
  set figures [dict create]
  foreach {key pattern} {
    input_delay  {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^] input external delay}
    max_delay    {^\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay$}
    output_delay {^\s*-([-0-9.]+)\s+[-0-9.]+\s+output external delay}
    arrival      {^\s*([-0-9.]+)\s+data arrival time}
    slack        {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)}
  } {
    foreach line [split $path_report "\n"] {
      if {[regexp $pattern $line -> value]} {
        dict set figures $key $value
        break
      }
    }
  }
  puts $path_report
  if {[dict size $figures] != 5} {
    result 0 $output "path report not understood (found [join [dict keys $figures] {, }])"
    continue
  }
  dict with figures {}
  set delay [expr {$arrival - $input_delay}]

  set problems {}
  if {![$end is_path_delay]} {
    lappend problems "not under a maximum delay"
  }
  if {abs($max_delay - $bound) > 0.005} {
    lappend problems [format "maximum delay %.1f ps, not %.0f ps" $max_delay $bound]
  }
  if {abs($slack - [get_property $end slack]) > 0.01} {
    lappend problems "printed slack $slack ps differs from the timer's"
  }
  if {$flop eq ""} {
    lappend problems "passes no clear arc"
  } elseif {![string match "$synchronizer.stage_q*" $flop]} {
    lappend problems "passes $flop, not $synchronizer"
  }
  if {[llength $bare]} {
    lappend problems "[llength $bare] drivers without parasitics, [lindex $bare 0] first"
  }
  if {$delay > $max_delay} {
    lappend problems "bound missed"
  }
  set detail [format "%.1f ps from %s against %.1f ps, %+.1f ps in hand (with %.1f ps output delay the timer reads %+.1f ps), %s" \
    $delay $reset $max_delay [expr {$max_delay - $delay}] $output_delay $slack \
    [expr {$flop eq "" ? "no flop" : $flop}]]
  if {[llength $problems]} {
    append detail " ([join $problems {, }])"
  }
  result [expr {[llength $problems] == 0}] $output $detail
}

finish
