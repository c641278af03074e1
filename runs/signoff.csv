name,figure,value
occ_tile,bench_burst_samples_per_cycle,1
occ_tile,bench_tile_three_triangle_slots_per_cycle,1
occ_tile,cell_area_um2,3154.24
occ_tile,core_area_um2,4586.75
occ_tile,die_area_um2,4899.81
occ_tile,excepted_endpoints,0
occ_tile,exceptions,4
occ_tile,hold_slack_ns,0.0103
occ_tile,period_ns,0.741
occ_tile,power_mw,4.85691
occ_tile,setup_slack_ns,0.019522
occ_tile,synth_cells,14169
occ_tile,timed_endpoints,19974
occ_tile,wire_length_um,83045.1
