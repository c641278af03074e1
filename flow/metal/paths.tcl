# =============================================================================
# paths.tcl : worst paths into the splat unit's write stage
# =============================================================================

# One corner a session (PATH_CORNER), on a routed database with the flow's
# extraction, so that release 1.3 and release 1.4 read alike.
set clock_tree_built 1
set corner $env(PATH_CORNER)
set corner_libs [concat $env([string toupper $corner]_LIB_FILES)]
source flow/setup.tcl

extract_parasitics -ext_model_file $env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]

set ends [get_pins {u_splat.write_q[0]$_DFF_P_/D u_splat.write_q[1]$_DFF_P_/D}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -to $ends -path_delay $delay -group_path_count 2 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $env(STAGE_OUTPUT)
