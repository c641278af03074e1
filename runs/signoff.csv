name,figure,value
occ,bench_burst_samples_per_cycle,1
occ,bench_eight_triangle_samples_per_cycle,1.269
occ,bench_samples_per_cycle,7.97
occ,bench_six_tile_samples_per_cycle,5.981
occ,bench_three_triangle_samples_per_cycle,7.97
occ,bench_tiles,16
occ,cell_area_um2,3879.08
occ,core_area_um2,105090
occ,die_area_um2,108085
occ,excepted_endpoints,278
occ,exceptions,10
occ,hold_slack_ns,0.005369
occ,max_delays_ns,0.741
occ,period_ns,0.741
occ,power_mw,91.8748
occ,setup_slack_ns,0.001083
occ,sustained_rate_share,0.99625
occ,synth_cells,18645
occ,timed_endpoints,28463
occ,wire_length_um,485311
occ12,bench_burst_samples_per_cycle,1
occ12,bench_eight_triangle_samples_per_cycle,1.479
occ12,bench_samples_per_cycle,7.97
occ12,bench_six_tile_samples_per_cycle,5.979
occ12,bench_three_triangle_samples_per_cycle,7.97
occ12,bench_tiles,12
occ12,cell_area_um2,3643.6
occ12,core_area_um2,79191.7
occ12,die_area_um2,81793.9
occ12,excepted_endpoints,254
occ12,exceptions,10
occ12,hold_slack_ns,0.001936
occ12,max_delays_ns,0.741
occ12,period_ns,0.741
occ12,power_mw,73.0374
occ12,setup_slack_ns,0.014241
occ12,sustained_rate_share,0.99625
occ12,synth_cells,17697
occ12,timed_endpoints,26947
occ12,wire_length_um,375912
occ12_tile,bench_burst_samples_per_cycle,1
occ12_tile,bench_tile_three_triangle_slots_per_cycle,1
occ12_tile,cell_area_um2,3054.63
occ12_tile,core_area_um2,4563.89
occ12_tile,die_area_um2,4863.89
occ12_tile,excepted_endpoints,0
occ12_tile,exceptions,4
occ12_tile,hold_slack_ns,0.006512
occ12_tile,period_ns,0.741
occ12_tile,power_mw,4.81817
occ12_tile,setup_slack_ns,0.030036
occ12_tile,synth_cells,14006
occ12_tile,timed_endpoints,19974
occ12_tile,wire_length_um,86421.2
occ16,bench_burst_samples_per_cycle,1
occ16,bench_eight_triangle_samples_per_cycle,1.479
occ16,bench_samples_per_cycle,7.97
occ16,bench_six_tile_samples_per_cycle,5.981
occ16,bench_three_triangle_samples_per_cycle,7.97
occ16,bench_tiles,16
occ16,cell_area_um2,4067.24
occ16,core_area_um2,105090
occ16,die_area_um2,108085
occ16,excepted_endpoints,286
occ16,exceptions,10
occ16,hold_slack_ns,0.004636
occ16,max_delays_ns,0.741
occ16,period_ns,0.741
occ16,power_mw,93.9793
occ16,setup_slack_ns,0.005193
occ16,sustained_rate_share,0.99625
occ16,synth_cells,19267
occ16,timed_endpoints,29453
occ16,wire_length_um,489568
occ16_tile,bench_burst_samples_per_cycle,1
occ16_tile,bench_tile_three_triangle_slots_per_cycle,1
occ16_tile,cell_area_um2,3051.59
occ16_tile,core_area_um2,4586.75
occ16_tile,die_area_um2,4899.81
occ16_tile,excepted_endpoints,0
occ16_tile,exceptions,4
occ16_tile,hold_slack_ns,0.010144
occ16_tile,period_ns,0.741
occ16_tile,power_mw,4.80369
occ16_tile,setup_slack_ns,0.029178
occ16_tile,synth_cells,14006
occ16_tile,timed_endpoints,19974
occ16_tile,wire_length_um,85728.6
occ_1500,bench_burst_samples_per_cycle,1
occ_1500,bench_eight_triangle_samples_per_cycle,1.269
occ_1500,bench_samples_per_cycle,7.97
occ_1500,bench_six_tile_samples_per_cycle,5.948
occ_1500,bench_three_triangle_samples_per_cycle,7.97
occ_1500,bench_tiles,16
occ_1500,cell_area_um2,4154.73
occ_1500,core_area_um2,105090
occ_1500,die_area_um2,108085
occ_1500,excepted_endpoints,278
occ_1500,exceptions,10
occ_1500,hold_slack_ns,0.002598
occ_1500,max_delays_ns,0.667
occ_1500,period_ns,0.667
occ_1500,power_mw,106.196
occ_1500,setup_slack_ns,0.002258
occ_1500,sustained_rate_share,0.99625
occ_1500,synth_cells,18601
occ_1500,timed_endpoints,30655
occ_1500,wire_length_um,494925
occ_eco,bench_burst_samples_per_cycle,1
occ_eco,bench_eight_triangle_samples_per_cycle,1.269
occ_eco,bench_samples_per_cycle,7.97
occ_eco,bench_six_tile_samples_per_cycle,5.981
occ_eco,bench_three_triangle_samples_per_cycle,7.97
occ_eco,bench_tiles,16
occ_eco,cell_area_um2,3879.08
occ_eco,core_area_um2,105090
occ_eco,die_area_um2,108085
occ_eco,excepted_endpoints,278
occ_eco,exceptions,10
occ_eco,hold_slack_ns,0.005369
occ_eco,max_delays_ns,0.741
occ_eco,period_ns,0.741
occ_eco,power_mw,92.0354
occ_eco,setup_slack_ns,0.001083
occ_eco,sustained_rate_share,0.99625
occ_eco,synth_cells,18645
occ_eco,timed_endpoints,28463
occ_eco,wire_length_um,485311
occ_mend,bench_burst_samples_per_cycle,1
occ_mend,bench_eight_triangle_samples_per_cycle,1.269
occ_mend,bench_samples_per_cycle,7.97
occ_mend,bench_six_tile_samples_per_cycle,5.981
occ_mend,bench_three_triangle_samples_per_cycle,7.97
occ_mend,bench_tiles,16
occ_mend,cell_area_um2,3920.55
occ_mend,core_area_um2,105090
occ_mend,die_area_um2,108085
occ_mend,excepted_endpoints,286
occ_mend,exceptions,10
occ_mend,hold_slack_ns,0.005578
occ_mend,max_delays_ns,0.741
occ_mend,period_ns,0.741
occ_mend,power_mw,92.0342
occ_mend,setup_slack_ns,0.001121
occ_mend,sustained_rate_share,0.99625
occ_mend,synth_cells,18683
occ_mend,timed_endpoints,28467
occ_mend,wire_length_um,485799
occ_metal,bench_burst_samples_per_cycle,1
occ_metal,bench_eight_triangle_samples_per_cycle,1.269
occ_metal,bench_samples_per_cycle,7.97
occ_metal,bench_six_tile_samples_per_cycle,5.981
occ_metal,bench_three_triangle_samples_per_cycle,7.97
occ_metal,bench_tiles,16
occ_metal,cell_area_um2,3920.55
occ_metal,core_area_um2,105090
occ_metal,die_area_um2,108085
occ_metal,excepted_endpoints,278
occ_metal,exceptions,10
occ_metal,hold_slack_ns,0.005369
occ_metal,max_delays_ns,0.741
occ_metal,period_ns,0.741
occ_metal,power_mw,92.0334
occ_metal,setup_slack_ns,0.001083
occ_metal,sustained_rate_share,0.99625
occ_metal,synth_cells,18645
occ_metal,timed_endpoints,28463
occ_metal,wire_length_um,485574
occ_spares,bench_burst_samples_per_cycle,1
occ_spares,bench_eight_triangle_samples_per_cycle,1.269
occ_spares,bench_samples_per_cycle,7.97
occ_spares,bench_six_tile_samples_per_cycle,5.981
occ_spares,bench_three_triangle_samples_per_cycle,7.97
occ_spares,bench_tiles,16
occ_spares,cell_area_um2,3920.55
occ_spares,core_area_um2,105090
occ_spares,die_area_um2,108085
occ_spares,excepted_endpoints,278
occ_spares,exceptions,10
occ_spares,hold_slack_ns,0.005369
occ_spares,max_delays_ns,0.741
occ_spares,period_ns,0.741
occ_spares,power_mw,92.0362
occ_spares,setup_slack_ns,0.001083
occ_spares,sustained_rate_share,0.99625
occ_spares,synth_cells,18645
occ_spares,timed_endpoints,28463
occ_spares,wire_length_um,485574
occ_tile,bench_burst_samples_per_cycle,1
occ_tile,bench_tile_three_triangle_slots_per_cycle,1
occ_tile,cell_area_um2,3032.42
occ_tile,core_area_um2,4586.75
occ_tile,die_area_um2,4899.81
occ_tile,excepted_endpoints,0
occ_tile,exceptions,4
occ_tile,hold_slack_ns,0.008821
occ_tile,period_ns,0.741
occ_tile,power_mw,4.83567
occ_tile,setup_slack_ns,0.023157
occ_tile,synth_cells,14169
occ_tile,timed_endpoints,19974
occ_tile,wire_length_um,87557
occ_tile_1500,bench_burst_samples_per_cycle,1
occ_tile_1500,bench_tile_three_triangle_slots_per_cycle,1
occ_tile_1500,cell_area_um2,3071.87
occ_tile_1500,core_area_um2,4586.75
occ_tile_1500,die_area_um2,4899.81
occ_tile_1500,excepted_endpoints,0
occ_tile_1500,exceptions,4
occ_tile_1500,hold_slack_ns,0.008152
occ_tile_1500,period_ns,0.667
occ_tile_1500,power_mw,5.48215
occ_tile_1500,setup_slack_ns,0.02915
occ_tile_1500,synth_cells,14104
occ_tile_1500,timed_endpoints,19974
occ_tile_1500,wire_length_um,87404.9
occ_tile_eco,bench_burst_samples_per_cycle,1
occ_tile_eco,bench_tile_three_triangle_slots_per_cycle,1
occ_tile_eco,cell_area_um2,3040.41
occ_tile_eco,core_area_um2,4586.75
occ_tile_eco,die_area_um2,4899.81
occ_tile_eco,excepted_endpoints,0
occ_tile_eco,exceptions,4
occ_tile_eco,hold_slack_ns,0.008702
occ_tile_eco,period_ns,0.741
occ_tile_eco,power_mw,4.8492
occ_tile_eco,setup_slack_ns,0.011251
occ_tile_eco,synth_cells,14161
occ_tile_eco,timed_endpoints,19974
occ_tile_eco,wire_length_um,88093.4
occ_tile_mend,bench_burst_samples_per_cycle,1
occ_tile_mend,bench_tile_three_triangle_slots_per_cycle,1
occ_tile_mend,cell_area_um2,3065.78
occ_tile_mend,core_area_um2,4586.75
occ_tile_mend,die_area_um2,4899.81
occ_tile_mend,excepted_endpoints,0
occ_tile_mend,exceptions,4
occ_tile_mend,hold_slack_ns,0.008676
occ_tile_mend,period_ns,0.741
occ_tile_mend,power_mw,4.8523
occ_tile_mend,setup_slack_ns,0.011251
occ_tile_mend,synth_cells,14036
occ_tile_mend,timed_endpoints,19974
occ_tile_mend,wire_length_um,88399
occ_tile_metal,bench_burst_samples_per_cycle,1
occ_tile_metal,bench_tile_three_triangle_slots_per_cycle,1
occ_tile_metal,cell_area_um2,3065.78
occ_tile_metal,core_area_um2,4586.75
occ_tile_metal,die_area_um2,4899.81
occ_tile_metal,excepted_endpoints,0
occ_tile_metal,exceptions,4
occ_tile_metal,hold_slack_ns,0.008676
occ_tile_metal,period_ns,0.741
occ_tile_metal,power_mw,4.8523
occ_tile_metal,setup_slack_ns,0.011251
occ_tile_metal,synth_cells,14036
occ_tile_metal,timed_endpoints,19974
occ_tile_metal,wire_length_um,88399
occ_tile_spares,bench_burst_samples_per_cycle,1
occ_tile_spares,bench_tile_three_triangle_slots_per_cycle,1
occ_tile_spares,cell_area_um2,3065.78
occ_tile_spares,core_area_um2,4586.75
occ_tile_spares,die_area_um2,4899.81
occ_tile_spares,excepted_endpoints,0
occ_tile_spares,exceptions,4
occ_tile_spares,hold_slack_ns,0.008701
occ_tile_spares,period_ns,0.741
occ_tile_spares,power_mw,4.84974
occ_tile_spares,setup_slack_ns,0.011251
occ_tile_spares,synth_cells,14161
occ_tile_spares,timed_endpoints,19974
occ_tile_spares,wire_length_um,88275.4
