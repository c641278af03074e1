# =============================================================================
# list.tcl : spare cells of a level, for later changes
# =============================================================================

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set list [open $env(STAGE_OUTPUT) w]
puts $list "name,cell,x_um,y_um,orientation,cluster,tie_net,state"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_(.+)_(tie_[a-z]+|[0-9]+)$} [$inst getName] -> cluster]} continue
  # A spare with a pin on any net but a tie is used by a change
  set tie   ""
  set state free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[string match spare_* [$net getName]]} {
      set tie [$net getName]
    } else {
      set state used
    }
  }
  if {[string match *_tie_* [$inst getName]]} {
    set state tie
  }
  lassign [$inst getLocation] x y
  puts $list [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $cluster $tie $state]
}
close $list
