# =============================================================================
# flat_timing.tcl : top and tiles timed flat, one corner
# =============================================================================

# FLAT_CORNER slow judges setup and fast judges hold, each in a session of its
# own. Any negative slack at an endpoint that is not listed below, a tile link
# that gets less from the top at the fast corner than the tile's constraints
# assume, or a step that cannot run, ends with exit status 1.

set corner   $env(FLAT_CORNER)
set flow_dir $env(FLAT_FLOW_DIR)
set failures 0

# Known misses: endpoint pattern, corner and reason
set listed_misses {}

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "FLAT TIMING FAIL ($::corner, $::failures items)"
    exit 1
  }
  puts "FLAT TIMING PASS ($::corner)"
  exit 0
}

switch $corner {
  slow    { set side max }
  fast    { set side min }
  default { error "FLAT_CORNER must be slow or fast, not $corner" }
}

# -----------------------------------------------------------------------------
# Parasitics of sign-off
# -----------------------------------------------------------------------------
# Each level is read with sign-off's own extraction of its corner, as sign-off
# timed it, and only where that run read the layout's present DEF. The flow's
# extraction read the top's clock tree some 7 ps apart from it, which moved
# the port budgets that count from the tree and failed a sample input path
# that both sign-off and sign-off's parasitics read as met.
proc signoff_spef {level} {
  set spef   $::env(FLAT_SIGNOFF_DIR)/$level/parasitics/[dict get {slow SS fast FF} $::corner].spef
  set report $::env(FLAT_SIGNOFF_DIR)/$level/report.json
  set signed ""
  if {[file readable $report]} {
    set channel [open $report]
    # The report also names the start layout of a [frozen] table, so the
    # key must be this build's DEF exactly
    regsub -all {[][{}()*+?.\\^$|]} $::flow_dir/$level/final.def {\\&} key
    set pattern [format {"%s":\s*"([0-9a-f]{64})"} $key]
    regexp $pattern [read $channel] -> signed
    close $channel
  }
  set current [lindex [exec sha256sum $::flow_dir/$level/final.def] 0]
  if {![file readable $spef] || $signed ne $current} {
    result 0 parasitics "no sign-off extraction of $level's present layout ($spef)"
    finish
  }
  puts "NOTE  parasitics of $level from $spef"
  return $spef
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Cells link from the corner's Liberty alone, and each tile instance links to
# the tile's own netlist in place of its timing view.
foreach lib $env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $flow_dir/occ_tile/final.v

# The tile alone first, with its own functional constraints: the edge at
# each clock root that it is signed off with
set clock_tree_built 1
set tile_spef [signoff_spef occ_tile]
set top_spef  [signoff_spef occ]
link_design occ_tile
read_spef $tile_spef
read_sdc $env(FLAT_TILE_SDC)
set tile_edges [dict create]
foreach root [get_pins -quiet clk_root_*/A] {
  dict set tile_edges [get_full_name $root] [get_property $root slew_max]
}

# Link budgets of the tile at the fast corner: the minimum delays that its
# constraints assume, its reference register and each link port's hold
# slack. The scan chain ends are spine links too.
set link_ports [dict create]
if {$corner eq "fast"} {
  set missing {}
  foreach name {link_min link_min_out link_inputs link_outputs} {
    if {![info exists $name]} {
      lappend missing $name
    }
  }
  set reference_words [at_mean_arrival clk]
  if {[llength $missing]} {
    result 0 link_budget "the tile's constraints ($env(FLAT_TILE_SDC)) set no [join $missing {, }]"
  } elseif {![string is double -strict $link_min] || ![string is double -strict $link_min_out]} {
    result 0 link_budget "link_min ($link_min) and link_min_out ($link_min_out) must be numbers"
  } elseif {[llength $reference_words] != 4} {
    result 0 link_budget "no reference register for the tile's clock"
  } else {
    set link_budget    [dict create input $link_min output $link_min_out]
    set tile_reference [get_full_name [lindex $reference_words 3]]
    foreach port [concat $link_inputs $link_outputs [get_ports {scan_in[*] scan_out[*]}]] {
      set net   [get_nets -of_objects $port]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      dict set link_ports [get_full_name $port] [list [get_property $port direction] \
        [get_full_name $net] [llength $loads] \
        [get_property $port slack_min_rise] [get_property $port slack_min_fall]]
    }
  }
}

read_verilog $flow_dir/occ/final.v
if {![link_design -hier -no_black_boxes occ]} {
  result 0 link "a cell of the netlists is in no Liberty file"
  finish
}

set tiles [get_cells -filter "ref_name == occ_tile" *]
result [expr {[llength $tiles] == $env(TILES)}] tile_instances \
  "[llength $tiles] instances of occ_tile linked as netlists, $env(TILES) expected"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# A driver without parasitics fails unless its pin has no net or its net no
# load, such as an adder's unused carry.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  result [expr {[llength $loaded] == 0 && $partial == 0}] parasitics \
    "$unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial in part"
} else {
  result 0 parasitics "annotation report not understood"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set clock_tree_built 1
read_sdc $env(FLAT_SDC)

# Timer settings as sign-off reads each level
if {![info exists env(TIMING_SETUP)] || ![file readable $env(TIMING_SETUP)]} {
  result 0 timer_setup "no readable timer settings (TIMING_SETUP)"
  finish
}
source $env(TIMING_SETUP)

# Self-test only: every tile's clock is made 150 ps late at its pin, as a
# view with a wrong insertion delay would leave it, and given a 250 ps edge,
# which the check must fail on across the boundary and at the clock roots.
if {[info exists env(FLAT_SPOIL)] && $env(FLAT_SPOIL)} {
  puts "NOTE  tile clocks spoiled by 150 ps for the self-test"
  foreach tile $tiles {
    set net    [get_nets -of_objects [get_pins "[get_full_name $tile]/clk"]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    foreach root [get_pins "[get_full_name $tile]/clk_root_*/A"] {
      set_assigned_delay -net -from $driver -to $root 150
      set_assigned_transition 250 $root
    }
  }
}

# -----------------------------------------------------------------------------
# Slack at every endpoint
# -----------------------------------------------------------------------------
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "NOTE  %-24s worst %.1f ps, total %.1f ps" "${side} slack" $worst $total]

# The register that the top's port budgets count from, the one nearest the
# mean clock arrival, which can change with any change in the tiles
if {[info exists core] && [set at [lsearch -exact $core -reference_pin]] >= 0} {
  set reference_pin [lindex $core [expr {$at + 1}]]
  with_output_to_variable text [list report_arrival -digits 3 $reference_pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  puts [format "NOTE  %-24s %s, clock early %s, late %s ps" "port reference" \
    [get_full_name $reference_pin] $early $late]
} else {
  result 0 port_reference "the top's constraints name no reference register for the port budgets"
}

set misses   [find_timing_paths -path_delay $side -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set unlisted {}
foreach end $misses {
  set pin   [get_full_name [get_property $end endpoint]]
  set known 0
  foreach {pattern miss_corner reason} $listed_misses {
    if {$miss_corner eq $corner && [string match $pattern $pin]} {
      set known 1
    }
  }
  if {!$known} {
    lappend unlisted [format "%s %.1f" $pin [get_property $end slack]]
  }
}
result [expr {[llength $unlisted] == 0}] "${side}_slack" \
  [string trimright "[llength $misses] endpoints under 0, [llength $unlisted] not listed; [join [lrange $unlisted 0 2] {, }]" "; "]
foreach line [lrange $unlisted 0 19] {
  puts "      $line"
}

# -----------------------------------------------------------------------------
# Paths across the tile boundary
# -----------------------------------------------------------------------------
set tile_inputs  {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins "[get_full_name $tile]/*"] {
    if {[get_property $pin name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}

# Clock arrival at a register pin, midway between early and late
proc clock_arrival {pin} {
  if {$pin eq ""} {
    return ""
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc clock_pin {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[sta::is_clock $candidate] && [get_property $candidate direction] eq "input"} {
      return $candidate
    }
  }
  return ""
}

foreach {direction through} [list into_tiles $tile_inputs out_of_tiles $tile_outputs] {
  set ends [find_timing_paths -path_delay $side -through $through \
              -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    result 0 $direction "no timed path crosses the tile boundary"
    continue
  }
  set boundary_worst [get_property [lindex $ends 0] slack]
  set boundary_end   [get_full_name [get_property [lindex $ends 0] endpoint]]
  set known 0
  foreach {pattern miss_corner reason} $listed_misses {
    if {$miss_corner eq $corner && [string match $pattern $boundary_end]} {
      set known 1
    }
  }
  result [expr {$boundary_worst >= 0 || $known}] "${direction}_${side}" \
    [format "worst %.1f ps at %s" $boundary_worst $boundary_end]
  foreach end $ends {
    set start  [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch  [clock_arrival [clock_pin $start]]
    set capture [clock_arrival [clock_pin $finish]]
    set skew    [expr {$launch ne "" && $capture ne "" ? [format %.1f [expr {$capture - $launch}]] : "n/a"}]
    puts [format "      %7.1f ps  skew %6s ps  %s -> %s" [get_property $end slack] $skew \
      [get_full_name $start] [get_full_name $finish]]
  }
}

# -----------------------------------------------------------------------------
# Link hold budgets, fast corner
# -----------------------------------------------------------------------------
# Each tile instance's reference is the clock arrival at its copy of the
# tile's reference register, midway between early and late. E_in is the
# earliest arrival at the first cell inside the tile less the reference; a
# hierarchical pin reads its driver's arrival, which leaves out the top's
# wire. E_out is the largest minimum output delay with which the flat path
# through the pin still meets hold, so the tile's data may reach its pin that
# long before the reference plus the hold uncertainty.
if {$corner eq "fast" && [dict size $link_ports]} {
  set hold_uncertainty 10
  set readings   [dict create input {} output {}]
  set unloaded   0
  set unmeasured {}
  foreach tile $tiles {
    set instance  [get_full_name $tile]
    set reference [clock_arrival [get_pins $instance/$tile_reference]]
    if {$reference eq ""} {
      lappend unmeasured $instance/$tile_reference
      continue
    }
    dict for {port info} $link_ports {
      lassign $info direction net loads alone_rise alone_fall
      set least ""
      set spare ""
      if {$direction eq "input"} {
        if {!$loads} {
          incr unloaded
          continue
        }
        foreach load [get_pins -of_objects [get_nets $instance/$net] -filter "direction == input"] {
          foreach rf {rise fall} alone [list $alone_rise $alone_fall] {
            set value [expr {[get_property $load arrival_min_$rf] - $reference}]
            set gain  [expr {[get_property $load slack_min_$rf] - $alone}]
            if {$least eq "" || $value < $least} { set least $value }
            if {$spare eq "" || $gain < $spare} { set spare $gain }
          }
        }
      } else {
        set pin    [get_pins $instance/$port]
        set driver [get_pins -of_objects [get_nets $instance/$net] -filter "direction == output"]
        foreach rf {rise fall} alone [list $alone_rise $alone_fall] {
          set ends [find_timing_paths -path_delay min -${rf}_through $pin \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          if {![llength $ends]} continue
          set slack [get_property [lindex $ends 0] slack]
          set value [expr {$slack - ([get_property $driver arrival_min_$rf] - $reference - $hold_uncertainty)}]
          set gain  [expr {$slack - $alone}]
          if {$least eq "" || $value < $least} { set least $value }
          if {$spare eq "" || $gain < $spare} { set spare $gain }
        }
      }
      if {![string is double -strict $least] || abs($least) > 1e6} {
        lappend unmeasured $instance/$port
        continue
      }
      dict lappend readings $direction [list $least $spare $instance/$port]
    }
  }
  result [expr {[llength $unmeasured] == 0}] link_pins \
    "[llength $unmeasured] link pins or references without a timed arrival, $unloaded inputs without a load"
  foreach pin [lrange $unmeasured 0 9] {
    puts "      $pin"
  }

  # Against the budgets, with the flat hold slack less the tile's own slack
  # alone beside each, which shows how the flat view reads against E
  foreach direction {input output} name {E_in E_out} budget_name {link_min link_min_out} {
    set sorted [lsort -real -index 0 [dict get $readings $direction]]
    set count  [llength $sorted]
    if {!$count} {
      result 0 link_budget_$direction "no $direction link pin measured"
      continue
    }
    set budget [dict get $link_budget $direction]
    set below  0
    set offset ""
    foreach reading $sorted {
      lassign $reading value spare pin
      if {$value < $budget} {
        incr below
      }
      set excess [expr {$spare - ($value - $budget)}]
      if {$offset eq "" || $excess < [lindex $offset 0]} {
        set offset [list $excess $pin]
      }
    }
    lassign [lindex $sorted 0] least spare pin
    result [expr {$below == 0}] link_budget_$direction [format \
      "%s min %.1f ps at %s, %s %s ps, %d of %d pins below" \
      $name $least $pin $budget_name $budget $below $count]
    set values [lmap reading $sorted {lindex $reading 0}]
    puts [format "NOTE  %-24s p1 %.1f, p10 %.1f, median %.1f, max %.1f ps over %d pins" "$name spread" \
      [lindex $values [expr {($count - 1) / 100}]] [lindex $values [expr {($count - 1) / 10}]] \
      [lindex $values [expr {($count - 1) / 2}]] [lindex $values end] $count]
    puts [format "NOTE  %-24s flat hold slack less the tile's alone is at least %s - %s %+.1f ps (%s)" \
      "$name flat vs alone" $name $budget_name {*}$offset]
    foreach reading [lrange $sorted 0 4] {
      puts [format "      %7.1f ps  %s" [lindex $reading 0] [lindex $reading 2]]
    }
  }
}

# -----------------------------------------------------------------------------
# Clock arrival at the top's registers and at each tile's
# -----------------------------------------------------------------------------
set levels [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} continue
  set name [get_full_name $pin]
  set level top
  foreach tile $tiles {
    if {[string first "[get_full_name $tile]/" $name] == 0} {
      set level tiles
      break
    }
  }
  dict lappend levels $level $arrival
}
foreach level {top tiles} {
  if {![dict exists $levels $level]} {
    result 0 clock_arrival "no clocked register found at level $level"
    continue
  }
  set values [dict get $levels $level]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "NOTE  %-24s %6d registers, min %.1f, mean %.1f, max %.1f ps" \
    "clock arrival $level" [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  dict set means $level $mean
}
if {[info exists means] && [dict size $means] == 2} {
  puts [format "NOTE  %-24s %.1f ps (tiles' mean less the top's)" "boundary skew" \
    [expr {[dict get $means tiles] - [dict get $means top]}]]
}

# -----------------------------------------------------------------------------
# Edge at the tile clock roots
# -----------------------------------------------------------------------------
# The wire inside a tile only slows the edge on the way to each root, so no
# root may see a slower edge in the flat view than in the tile alone.
set edge_misses 0
set closest ""
foreach tile $tiles {
  dict for {root alone} $tile_edges {
    set flat  [get_property [get_pins "[get_full_name $tile]/$root"] slew_max]
    set spare [expr {$alone - $flat}]
    if {$spare < 0} {
      incr edge_misses
    }
    if {$closest eq "" || $spare < [lindex $closest 0]} {
      set closest [list $spare "[get_full_name $tile]/$root" $flat $alone]
    }
  }
}
if {![dict size $tile_edges] || $closest eq ""} {
  result 0 tile_clock_edge "no tile clock root found"
} else {
  lassign $closest spare root flat alone
  result [expr {$edge_misses == 0}] tile_clock_edge \
    [format "%d roots slower than alone; closest %s, %.1f ps flat against %.1f ps alone" \
      $edge_misses $root $flat $alone]
}

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
# Hold repair names its cells hold<N>.
puts [format "NOTE  %-24s %d at the top, %d in each tile" "hold buffers" \
  [llength [get_cells -quiet hold*]] \
  [llength [get_cells -quiet "[get_full_name [lindex $tiles 0]]/hold*"]]]

finish
