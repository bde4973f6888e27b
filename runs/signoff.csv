name,figure,value
cube_gather,bench_hit_latency_cycles,21
cube_gather,bench_peak_gathers_per_kcycle,1000
cube_gather,cell_area_um2,8976.94
cube_gather,core_area_um2,29981.1
cube_gather,die_area_um2,31539.5
cube_gather,excepted_endpoints,312
cube_gather,exceptions,14
cube_gather,hold_slack_ns,0.006514
cube_gather,max_delays_ns,0.937
cube_gather,period_ns,0.937
cube_gather,power_mw,64.9027
cube_gather,setup_slack_ns,0.026767
cube_gather,synth_cells,49149
cube_gather,timed_endpoints,47072
cube_gather,wire_length_um,514193
cube_gather_1200,bench_hit_latency_cycles,21
cube_gather_1200,bench_peak_gathers_per_kcycle,1000
cube_gather_1200,cell_area_um2,9240.64
cube_gather_1200,core_area_um2,29981.1
cube_gather_1200,die_area_um2,31539.5
cube_gather_1200,excepted_endpoints,312
cube_gather_1200,exceptions,14
cube_gather_1200,hold_slack_ns,0.009025
cube_gather_1200,max_delays_ns,0.833
cube_gather_1200,period_ns,0.833
cube_gather_1200,power_mw,73.2749
cube_gather_1200,setup_slack_ns,0.01828
cube_gather_1200,synth_cells,50784
cube_gather_1200,timed_endpoints,47072
cube_gather_1200,wire_length_um,529012
cube_gather_data128,bench_hit_latency_cycles,21
cube_gather_data128,bench_peak_gathers_per_kcycle,1000
cube_gather_data128,cell_area_um2,9103.65
cube_gather_data128,core_area_um2,29981.1
cube_gather_data128,die_area_um2,31539.5
cube_gather_data128,excepted_endpoints,312
cube_gather_data128,exceptions,14
cube_gather_data128,hold_slack_ns,0.008684
cube_gather_data128,max_delays_ns,0.937
cube_gather_data128,period_ns,0.937
cube_gather_data128,power_mw,52.6652
cube_gather_data128,setup_slack_ns,0.024242
cube_gather_data128,synth_cells,49782
cube_gather_data128,timed_endpoints,46992
cube_gather_data128,wire_length_um,514046
cube_gather_eco1,bench_hit_latency_cycles,21
cube_gather_eco1,bench_peak_gathers_per_kcycle,1000
cube_gather_eco1,cell_area_um2,9041.29
cube_gather_eco1,core_area_um2,29981.1
cube_gather_eco1,die_area_um2,31539.5
cube_gather_eco1,excepted_endpoints,312
cube_gather_eco1,exceptions,14
cube_gather_eco1,hold_slack_ns,0.006704
cube_gather_eco1,max_delays_ns,0.937
cube_gather_eco1,period_ns,0.937
cube_gather_eco1,power_mw,64.971
cube_gather_eco1,setup_slack_ns,0.026791
cube_gather_eco1,synth_cells,49496
cube_gather_eco1,timed_endpoints,47072
cube_gather_eco1,wire_length_um,520204
cube_gather_eco2,bench_hit_latency_cycles,21
cube_gather_eco2,bench_peak_gathers_per_kcycle,1000
cube_gather_eco2,cell_area_um2,8919.04
cube_gather_eco2,core_area_um2,29981.1
cube_gather_eco2,die_area_um2,31539.5
cube_gather_eco2,excepted_endpoints,312
cube_gather_eco2,exceptions,14
cube_gather_eco2,hold_slack_ns,0.006635
cube_gather_eco2,max_delays_ns,0.937
cube_gather_eco2,period_ns,0.937
cube_gather_eco2,power_mw,64.8085
cube_gather_eco2,setup_slack_ns,0.026802
cube_gather_eco2,synth_cells,49496
cube_gather_eco2,timed_endpoints,47072
cube_gather_eco2,wire_length_um,519390
cube_gather_eco3,bench_hit_latency_cycles,21
cube_gather_eco3,bench_peak_gathers_per_kcycle,1000
cube_gather_eco3,cell_area_um2,9028.04
cube_gather_eco3,core_area_um2,29981.1
cube_gather_eco3,die_area_um2,31539.5
cube_gather_eco3,excepted_endpoints,312
cube_gather_eco3,exceptions,14
cube_gather_eco3,hold_slack_ns,0.006635
cube_gather_eco3,max_delays_ns,0.937
cube_gather_eco3,period_ns,0.937
cube_gather_eco3,power_mw,64.809
cube_gather_eco3,setup_slack_ns,0.026802
cube_gather_eco3,synth_cells,49496
cube_gather_eco3,timed_endpoints,47072
cube_gather_eco3,wire_length_um,519924
cube_gather_eco4,bench_hit_latency_cycles,21
cube_gather_eco4,bench_peak_gathers_per_kcycle,1000
cube_gather_eco4,cell_area_um2,9028.04
cube_gather_eco4,core_area_um2,29981.1
cube_gather_eco4,die_area_um2,31539.5
cube_gather_eco4,excepted_endpoints,312
cube_gather_eco4,exceptions,14
cube_gather_eco4,hold_slack_ns,0.006635
cube_gather_eco4,max_delays_ns,0.937
cube_gather_eco4,period_ns,0.937
cube_gather_eco4,power_mw,64.8099
cube_gather_eco4,setup_slack_ns,0.026802
cube_gather_eco4,synth_cells,49503
cube_gather_eco4,timed_endpoints,47072
cube_gather_eco4,wire_length_um,520034
cube_gather_eco6,bench_hit_latency_cycles,21
cube_gather_eco6,bench_peak_gathers_per_kcycle,1000
cube_gather_eco6,cell_area_um2,9028.11
cube_gather_eco6,core_area_um2,29981.1
cube_gather_eco6,die_area_um2,31539.5
cube_gather_eco6,excepted_endpoints,312
cube_gather_eco6,exceptions,14
cube_gather_eco6,hold_slack_ns,0.006635
cube_gather_eco6,max_delays_ns,0.937
cube_gather_eco6,period_ns,0.937
cube_gather_eco6,power_mw,64.81
cube_gather_eco6,setup_slack_ns,0.026802
cube_gather_eco6,synth_cells,49503
cube_gather_eco6,timed_endpoints,47072
cube_gather_eco6,wire_length_um,520034
