name,figure,value
riu_bank,bench_cycles,8759
riu_bank,bench_increments_per_kcycle,2000
riu_bank,bench_mbist_cycles,5153
riu_bank,bench_poll_hit_cycles,11
riu_bank,cell_area_um2,4792.83
riu_bank,core_area_um2,18916.2
riu_bank,die_area_um2,19519.9
riu_bank,excepted_endpoints,96
riu_bank,exceptions,8
riu_bank,hold_slack_ns,0.009603
riu_bank,period_ns,0.909
riu_bank,power_mw,39.3207
riu_bank,setup_slack_ns,0.038303
riu_bank,synth_cells,24250
riu_bank,timed_endpoints,46806
riu_bank,wire_length_um,302135
riu_fabric,bench_cycles,8759
riu_fabric,bench_increments_per_kcycle,2000
riu_fabric,bench_mbist_cycles,5153
riu_fabric,bench_poll_hit_cycles,11
riu_fabric,cell_area_um2,2067.56
riu_fabric,core_area_um2,7038.29
riu_fabric,die_area_um2,7632.46
riu_fabric,excepted_endpoints,64
riu_fabric,exceptions,8
riu_fabric,hold_slack_ns,0.003191
riu_fabric,period_ns,0.909
riu_fabric,power_mw,67.3217
riu_fabric,setup_slack_ns,0.010936
riu_fabric,synth_cells,9159
riu_fabric,timed_endpoints,25494
riu_fabric,wire_length_um,120288
riu_fabric_eco,bench_cycles,8759
riu_fabric_eco,bench_increments_per_kcycle,2000
riu_fabric_eco,bench_mbist_cycles,5153
riu_fabric_eco,bench_poll_hit_cycles,11
riu_fabric_eco,cell_area_um2,2105.53
riu_fabric_eco,core_area_um2,7038.29
riu_fabric_eco,die_area_um2,7632.46
riu_fabric_eco,excepted_endpoints,64
riu_fabric_eco,exceptions,10
riu_fabric_eco,hold_slack_ns,0.008695
riu_fabric_eco,period_ns,1
riu_fabric_eco,power_mw,62.6681
riu_fabric_eco,setup_slack_ns,0.011159
riu_fabric_eco,synth_cells,9171
riu_fabric_eco,timed_endpoints,22222
riu_fabric_eco,wire_length_um,121170
riu_top,bench_cycles,8759
riu_top,bench_increments_per_kcycle,2000
riu_top,bench_mbist_cycles,5153
riu_top,bench_poll_hit_cycles,11
riu_top,cell_area_um2,1783.99
riu_top,core_area_um2,157051
riu_top,die_area_um2,159123
riu_top,excepted_endpoints,480
riu_top,exceptions,8
riu_top,hold_slack_ns,0.009076
riu_top,period_ns,0.909
riu_top,power_mw,227.123
riu_top,setup_slack_ns,0.019594
riu_top,synth_cells,4499
riu_top,timed_endpoints,23336
riu_top,wire_length_um,389021
riu_top_eco,bench_cycles,8759
riu_top_eco,bench_increments_per_kcycle,2000
riu_top_eco,bench_mbist_cycles,5153
riu_top_eco,bench_poll_hit_cycles,11
riu_top_eco,cell_area_um2,1753.26
riu_top_eco,core_area_um2,157051
riu_top_eco,die_area_um2,159123
riu_top_eco,excepted_endpoints,480
riu_top_eco,exceptions,10
riu_top_eco,hold_slack_ns,0.011035
riu_top_eco,period_ns,1
riu_top_eco,power_mw,213.9
riu_top_eco,setup_slack_ns,0.012293
riu_top_eco,synth_cells,4496
riu_top_eco,timed_endpoints,21431
riu_top_eco,wire_length_um,386040
