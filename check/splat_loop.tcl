# =============================================================================
# splat_loop.tcl : nearest-wins loop of the splat banks, one cycle
# =============================================================================

# Each pixel of a bank compares its stored depth with the sample's and
# enables its own clock gate, so the loop runs from the stored-depth flops to
# the enable of the gate that clocks them. It must meet setup at the slow
# corner as a plain single-cycle check. Negative slack, a gate without a
# timed path, any timing exception or a step that cannot run ends with exit
# status 1.

set flow_dir    $env(SPLAT_FLOW_DIR)
set signoff_dir $env(SPLAT_SIGNOFF_DIR)
set work_dir    $env(SPLAT_WORK)
set sdc_file    $env(SPLAT_SDC)
set sdc_files   $env(SPLAT_SDC_FILES)
set spoil       [expr {[info exists env(SPLAT_SPOIL)] ? $env(SPLAT_SPOIL) : ""}]
set failures    0

# Sizes of the RTL's banks
set banks      2
set pixels     64
set depth_bits 16

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
                        set_clock_groups set_disable_timing}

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
    puts "SPLAT LOOP FAIL ($::failures items)"
    exit 1
  }
  puts "SPLAT LOOP PASS"
  exit 0
}

# Lines of a constraints file that name an exception command
proc exception_lines {path} {
  set found {}
  set number 0
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    foreach command $::exception_commands {
      if {[regexp "\\m$command\\M" $line]} {
        lappend found "[file tail $path]:$number: [string trim $line]"
        break
      }
    }
  }
  close $channel
  return $found
}

file mkdir $work_dir

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $flow_dir/final.v
if {![link_design occ_tile]} {
  result 0 link "a cell of $flow_dir/final.v is in no Liberty file"
  finish
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The sign-off extraction is taken only when its run read this layout's DEF,
# since an older one would annotate another routing.
set spef         $flow_dir/final.spef
set source       "the flow's extraction"
set signoff_spef $signoff_dir/parasitics/SS.spef
set report       $signoff_dir/report.json
if {[file exists $signoff_spef]} {
  set signed ""
  if {[file exists $report]} {
    set channel [open $report]
    # The report also names the start layout of a [frozen] table, so the key
    # must be this build's DEF exactly
    regsub -all {[][{}()*+?.\\^$|]} $flow_dir/final.def {\\&} key
    regexp [format {"%s":\s*"([0-9a-f]{64})"} $key] [read $channel] -> signed
    close $channel
  }
  set current [lindex [exec sha256sum $flow_dir/final.def] 0]
  if {$signed eq $current} {
    set spef   $signoff_spef
    set source "the sign-off extraction"
  } else {
    puts "NOTE  $signoff_spef is not of this layout's final.def, so the flow's extraction is used"
  }
}
puts "NOTE  parasitics from $source, $spef"
read_spef $spef

# A driver without parasitics fails unless its pin has no net or its net no
# load, such as an adder's unused carry.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  result [expr {[llength $loaded] == 0 && $partial == 0}] parasitics \
    "$unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial in part"
} else {
  result 0 parasitics "annotation report not understood"
}

# -----------------------------------------------------------------------------
# Loop registers
# -----------------------------------------------------------------------------
# Stored-depth flops by name, and each pixel's clock gate, which must clock
# exactly that pixel's flops.
set depth_flops [dict create]
set pixel_flops [dict create]
foreach cell [all_registers -cells] {
  if {[regexp {^u_splat\.g_bank\[(\d+)\]\.u_bank\.g_pixel\[(\d+)\]\.depth_q\[\d+\]} \
         [get_full_name $cell] -> bank pixel]} {
    dict lappend depth_flops $bank $cell
    dict lappend pixel_flops "$bank $pixel" [get_full_name $cell]
  }
}

set gates  [dict create]
set counts {}
set unfed  {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set enables [get_pins -quiet [format {u_splat.g_bank\[%d\].u_bank.g_pixel\[*\].u_gate.u_icg/ENA} $bank]]
  dict set gates $bank $enables
  set flops [expr {[dict exists $depth_flops $bank] ? [llength [dict get $depth_flops $bank]] : 0}]
  lappend counts "bank $bank $flops flops and [llength $enables] gates"
  if {$flops != $pixels * $depth_bits || [llength $enables] != $pixels} {
    lappend unfed "bank $bank has $flops flops and [llength $enables] gates"
  }
  foreach enable $enables {
    regexp {g_pixel\[(\d+)\]} [get_full_name $enable] -> pixel
    set gate   [get_cells -of_objects $enable]
    set clock  [get_nets -of_objects [get_pins "[get_full_name $gate]/GCLK"]]
    set loads  [lsort [lmap pin [get_pins -of_objects $clock -filter "direction == input"] {
                 get_full_name [get_cells -of_objects $pin] }]]
    set wanted [expr {[dict exists $pixel_flops "$bank $pixel"] ? [lsort [dict get $pixel_flops "$bank $pixel"]] : {}}]
    if {$loads ne $wanted} {
      lappend unfed "[get_full_name $gate] clocks [llength $loads] cells, not pixel $pixel's [llength $wanted] flops"
    }
  }
}
result [expr {[llength $unfed] == 0}] loop_registers \
  "[join $counts {, }], each gate clocking its own pixel's $depth_bits flops"
foreach line [lrange $unfed 0 9] {
  puts "      $line"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Self-test only: a copy of the constraints with one line added to the loop,
# which the check must fail on.
set spoil_lines [dict create \
  multicycle  "set_multicycle_path 2 -setup -from \[get_cells {u_splat.g_bank*.u_bank.g_pixel*.depth_q*}\] -to \[get_pins {u_splat.g_bank*.u_bank.g_pixel*.u_gate.u_icg/ENA}\]" \
  false_path  "set_false_path -to \[get_pins {u_splat.g_bank*.u_bank.g_pixel*.u_gate.u_icg/ENA}\]" \
  uncertainty "set_clock_uncertainty -setup 150 \[get_clocks clk\]"]
if {$spoil ne ""} {
  if {![dict exists $spoil_lines $spoil]} {
    error "SPLAT_SPOIL must be one of [dict keys $spoil_lines], not $spoil"
  }
  set spoiled $work_dir/[file tail $sdc_file]
  set channel [open $sdc_file]
  set text    [read $channel]
  close $channel
  set channel [open $spoiled w]
  puts $channel "$text\n[dict get $spoil_lines $spoil]"
  close $channel
  puts "NOTE  constraints spoiled for the self-test: [dict get $spoil_lines $spoil]"
  set sdc_files [lmap path $sdc_files { expr {$path eq $sdc_file ? $spoiled : $path} }]
  set sdc_file  $spoiled
}

set listed {}
foreach path $sdc_files {
  lappend listed {*}[exception_lines $path]
}
result [expr {[llength $listed] == 0}] sdc_files \
  "[llength $listed] exception commands in [join [lmap path $sdc_files {file tail $path}] {, }]"
foreach line [lrange $listed 0 9] {
  puts "      $line"
}

set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The constraints as the timer holds them, with every sourced file resolved
write_sdc $work_dir/func.sdc
set held [exception_lines $work_dir/func.sdc]
result [expr {[llength $held] == 0}] exceptions \
  "[llength $held] exceptions held by the timer ([file tail $work_dir]/func.sdc)"
foreach line [lrange $held 0 9] {
  puts "      $line"
}
set channel [open $work_dir/func.sdc]
foreach line [split [read $channel] "\n"] {
  if {[string match "set_case_analysis *" $line]} {
    puts "NOTE  mode: $line"
  }
}
close $channel

# -----------------------------------------------------------------------------
# Loop paths
# -----------------------------------------------------------------------------
# Each gate's worst path from its own bank's stored depth, asked one gate at
# a time, because the timer's enumeration of many paths at once read this
# loop 0.015 ps more optimistic than its report of the single path. Each
# must be a setup check of clk with the capture edge one period after launch
# and no path delay.
set period  [get_property [get_clocks clk] period]
set ends    {}
set untimed {}
set unplain {}
set worst   ""
for {set bank 0} {$bank < $banks} {incr bank} {
  if {![dict exists $depth_flops $bank]} continue
  set bank_worst ""
  foreach enable [dict get $gates $bank] {
    set pin [get_full_name $enable]
    set end [find_timing_paths -path_delay max -from [dict get $depth_flops $bank] -to $enable]
    if {![llength $end]} {
      lappend untimed $pin
      continue
    }
    lappend ends $end
    if {$bank_worst eq "" || [get_property $end slack] < [get_property $bank_worst slack]} {
      set bank_worst $end
    }
    set capture     [sta::time_sta_ui [$end target_clk_time]]
    set start_clock [get_name [$end startpoint_clock]]
    set end_clock   [get_name [$end endpoint_clock]]
    if {[$end is_path_delay] || [$end check_role] ne "setup" || abs($capture - $period) > 0.001
        || $start_clock ne "clk" || $end_clock ne "clk"} {
      lappend unplain [format "%s: %s, %s to %s, captured at %.2f ps, path delay %d" $pin \
        [$end check_role] $start_clock $end_clock $capture [$end is_path_delay]]
    }
  }
  if {$bank_worst ne ""} {
    puts [format "NOTE  bank %d worst %.1f ps at %s" $bank [get_property $bank_worst slack] \
      [get_full_name [get_property $bank_worst endpoint]]]
    if {$worst eq "" || [get_property $bank_worst slack] < [get_property $worst slack]} {
      set worst $bank_worst
    }
  }
}
set expected [expr {$banks * $pixels}]
result [expr {[llength $ends] == $expected && [llength $untimed] == 0}] loop_paths \
  "[llength $ends] of $expected gate enables timed from their own bank's stored depth"
foreach line [lrange $untimed 0 9] {
  puts "      no timed path to $line"
}
result [expr {[llength $ends] > 0 && [llength $unplain] == 0}] single_cycle \
  [format "%d of %d loop paths are plain setup checks of clk, captured %.0f ps after launch" \
    [expr {[llength $ends] - [llength $unplain]}] [llength $ends] $period]
foreach line [lrange $unplain 0 9] {
  puts "      $line"
}

# -----------------------------------------------------------------------------
# Worst loop path
# -----------------------------------------------------------------------------
if {![llength $ends]} {
  result 0 slack "no loop path found"
  finish
}
set worst_end   [get_property $worst endpoint]
set worst_start [get_property $worst startpoint]
set worst_slack [get_property $worst slack]

# The printed path must show the same check: launch and capture on edges of
# clk one period apart, and no path delay in place of the capture edge.
with_output_to_variable path_report [list report_checks -path_delay max \
  -from [get_cells -of_objects $worst_start] -to $worst_end -format full -digits 2]
set edges {}
set delays 0
foreach line [split $path_report "\n"] {
  if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock clk \(rise edge\)} $line -> time]} {
    lappend edges $time
  }
  if {[regexp {\m(max_delay|min_delay)\M} $line]} {
    incr delays
  }
}
result [expr {[llength $edges] == 2 && abs([lindex $edges 1] - [lindex $edges 0] - $period) < 0.01
              && $delays == 0}] path_report \
  "clock edges at [join $edges { and }] ps, $delays path delay lines"

result [expr {$worst_slack >= 0}] slack [format "worst %.1f ps, %s to %s" $worst_slack \
  [get_full_name $worst_start] [get_full_name $worst_end]]
puts [format "NOTE  start  %s" [get_full_name $worst_start]]
puts [format "NOTE  end    %s" [get_full_name $worst_end]]
puts [format "NOTE  slack  %.2f ps (slow corner, %s)" $worst_slack $source]
puts $path_report

finish
