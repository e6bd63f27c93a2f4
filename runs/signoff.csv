name,figure,value
cygnus_demod,bench_symbol_rate_msps,500
cygnus_demod,cell_area_um2,8462.55
cygnus_demod,core_area_um2,28314.2
cygnus_demod,die_area_um2,29056.3
cygnus_demod,excepted_endpoints,21244
cygnus_demod,exceptions,38
cygnus_demod,hold_slack_ns,0.004756
cygnus_demod,max_delays_ns,0.941
cygnus_demod,period_ns,0.941
cygnus_demod,power_mw,52.9983
cygnus_demod,setup_slack_ns,0
cygnus_demod,synth_cells,43179
cygnus_demod,timed_endpoints,42469
cygnus_demod,wire_length_um,329070
cygnus_demod-compact,bench_lane_rate_ppm,500
cygnus_demod-compact,bench_symbol_rate_msps,500
cygnus_demod-compact,cell_area_um2,8402.99
cygnus_demod-compact,core_area_um2,22558.6
cygnus_demod-compact,die_area_um2,23221.6
cygnus_demod-compact,excepted_endpoints,21244
cygnus_demod-compact,exceptions,38
cygnus_demod-compact,hold_slack_ns,0.002926
cygnus_demod-compact,max_delays_ns,0.941
cygnus_demod-compact,period_ns,0.941
cygnus_demod-compact,power_mw,52.8598
cygnus_demod-compact,setup_slack_ns,0
cygnus_demod-compact,synth_cells,44317
cygnus_demod-compact,timed_endpoints,42469
cygnus_demod-compact,wire_length_um,326139
cygnus_demod-fast,bench_lane_rate_ppm,500
cygnus_demod-fast,bench_symbol_rate_msps,500
cygnus_demod-fast,cell_area_um2,8796.01
cygnus_demod-fast,core_area_um2,22558.6
cygnus_demod-fast,die_area_um2,23221.6
cygnus_demod-fast,excepted_endpoints,21244
cygnus_demod-fast,exceptions,38
cygnus_demod-fast,hold_slack_ns,0.010199
cygnus_demod-fast,max_delays_ns,0.87
cygnus_demod-fast,period_ns,0.87
cygnus_demod-fast,power_mw,56.0101
cygnus_demod-fast,setup_slack_ns,0
cygnus_demod-fast,synth_cells,45073
cygnus_demod-fast,timed_endpoints,42469
cygnus_demod-fast,wire_length_um,329858
cygnus_demod-lane_reset,bench_lane_rate_ppm,500
cygnus_demod-lane_reset,bench_symbol_rate_msps,500
cygnus_demod-lane_reset,cell_area_um2,8744.62
cygnus_demod-lane_reset,core_area_um2,22558.6
cygnus_demod-lane_reset,die_area_um2,23221.6
cygnus_demod-lane_reset,excepted_endpoints,21239
cygnus_demod-lane_reset,exceptions,38
cygnus_demod-lane_reset,hold_slack_ns,0.001652
cygnus_demod-lane_reset,max_delays_ns,0.87
cygnus_demod-lane_reset,period_ns,0.87
cygnus_demod-lane_reset,power_mw,55.6058
cygnus_demod-lane_reset,setup_slack_ns,0
cygnus_demod-lane_reset,synth_cells,43743
cygnus_demod-lane_reset,timed_endpoints,42457
cygnus_demod-lane_reset,wire_length_um,325021
cygnus_demod-loop_range,bench_lane_rate_ppm,500
cygnus_demod-loop_range,bench_symbol_rate_msps,500
cygnus_demod-loop_range,cell_area_um2,8474.54
cygnus_demod-loop_range,core_area_um2,28314.2
cygnus_demod-loop_range,die_area_um2,29056.3
cygnus_demod-loop_range,excepted_endpoints,21244
cygnus_demod-loop_range,exceptions,38
cygnus_demod-loop_range,hold_slack_ns,0.004756
cygnus_demod-loop_range,max_delays_ns,0.941
cygnus_demod-loop_range,period_ns,0.941
cygnus_demod-loop_range,power_mw,53.0167
cygnus_demod-loop_range,setup_slack_ns,0
cygnus_demod-loop_range,synth_cells,44317
cygnus_demod-loop_range,timed_endpoints,42469
cygnus_demod-loop_range,wire_length_um,329664
cygnus_demod-metal,bench_lane_rate_ppm,500
cygnus_demod-metal,bench_symbol_rate_msps,500
cygnus_demod-metal,cell_area_um2,8950.69
cygnus_demod-metal,core_area_um2,22558.6
cygnus_demod-metal,die_area_um2,23221.6
cygnus_demod-metal,excepted_endpoints,21251
cygnus_demod-metal,exceptions,38
cygnus_demod-metal,hold_slack_ns,0.009999
cygnus_demod-metal,max_delays_ns,0.87
cygnus_demod-metal,period_ns,0.87
cygnus_demod-metal,power_mw,55.9561
cygnus_demod-metal,setup_slack_ns,0
cygnus_demod-metal,synth_cells,45075
cygnus_demod-metal,timed_endpoints,42477
cygnus_demod-metal,wire_length_um,331099
cygnus_demod-spare,bench_lane_rate_ppm,500
cygnus_demod-spare,bench_symbol_rate_msps,500
cygnus_demod-spare,cell_area_um2,8950.69
cygnus_demod-spare,core_area_um2,22558.6
cygnus_demod-spare,die_area_um2,23221.6
cygnus_demod-spare,excepted_endpoints,21244
cygnus_demod-spare,exceptions,38
cygnus_demod-spare,hold_slack_ns,0.010209
cygnus_demod-spare,max_delays_ns,0.87
cygnus_demod-spare,period_ns,0.87
cygnus_demod-spare,power_mw,56.0126
cygnus_demod-spare,setup_slack_ns,0
cygnus_demod-spare,synth_cells,45073
cygnus_demod-spare,timed_endpoints,42469
cygnus_demod-spare,wire_length_um,330889
