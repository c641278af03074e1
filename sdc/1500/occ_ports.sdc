# =============================================================================
# occ_ports.sdc : top derates, ports and crossings, 1.5 GHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# Samples (west edge)
# -----------------------------------------------------------------------------
set_input_delay  {*}$core -max 480 [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core -max 480 [get_ports smp_ready]
set_output_delay {*}$core -min 0   [get_ports smp_ready]

# -----------------------------------------------------------------------------
# Triangles (north edge)
# -----------------------------------------------------------------------------
set_input_delay  {*}$core -max 335 [get_ports {tri_valid tri_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$core -max 335 [get_ports tri_ready]
set_output_delay {*}$core -min 0   [get_ports tri_ready]

# -----------------------------------------------------------------------------
# Masks (east edge)
# -----------------------------------------------------------------------------
set_input_delay  {*}$core -max 300 [get_ports msk_ready]
set_input_delay  {*}$core -min 0   [get_ports msk_ready]
set_output_delay {*}$core -max 300 [get_ports {msk_valid msk_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {msk_valid msk_data[*]}]

# -----------------------------------------------------------------------------
# Register ring (south edge)
# -----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets assert asynchronously into their synchronizers and force the
# handshake outputs low without a clock. One core period bounds each path
# from the pin; hold has no meaning for an asynchronous event.
set_max_delay 667 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# The two clocks are asynchronous. Control crosses through request and
# acknowledge synchronizers with the data held stable, so each crossing path
# is bounded by one core period, the time between the request's capture and
# the use of the held data; hold has no meaning between unrelated edges.
set_max_delay 667 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Scan chains (south edge)
# -----------------------------------------------------------------------------
# Chain 18 holds the ring's flops and every other chain the core's. The
# delay outside, scan_delay, is set by the mode.
set ring_chain 18
set core_in    {}
set core_out   {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_in  "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set scan_core_in  [get_ports $core_in]
set scan_core_out [get_ports $core_out]
set scan_ring_in  [get_ports "scan_in\[$ring_chain\]"]
set scan_ring_out [get_ports "scan_out\[$ring_chain\]"]

set_input_delay  {*}$core -max $scan_delay $scan_core_in
set_input_delay  {*}$core -min 0           $scan_core_in
set_output_delay {*}$core -max $scan_delay $scan_core_out
set_output_delay {*}$core -min 0           $scan_core_out
set_input_delay  {*}$ring -max $scan_delay $scan_ring_in
set_input_delay  {*}$ring -min 0           $scan_ring_in
set_output_delay {*}$ring -max $scan_delay $scan_ring_out
set_output_delay {*}$ring -min 0           $scan_ring_out
