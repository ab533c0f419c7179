name,figure,value
renamer,bench_flush_cycles,4
renamer,bench_groups_per_kcycle,1000
renamer,bench_latency_cycles,5
renamer,cell_area_um2,9944.78
renamer,core_area_um2,20612.6
renamer,die_area_um2,21053.5
renamer,excepted_endpoints,280
renamer,exceptions,14
renamer,hold_slack_ns,0.0038
renamer,logic_power_mw,20.4109
renamer,max_delays_ns,1.25
renamer,period_ns,1.25
renamer,power_mw,56.9164
renamer,setup_slack_ns,0.004456
renamer,synth_cells,85950
renamer,timed_endpoints,26526
renamer,wire_length_um,735278
renamer_eco,bench_flush_cycles,4
renamer_eco,bench_groups_per_kcycle,1000
renamer_eco,bench_latency_cycles,5
renamer_eco,cell_area_um2,10507.6
renamer_eco,core_area_um2,20612.6
renamer_eco,die_area_um2,21053.5
renamer_eco,excepted_endpoints,280
renamer_eco,exceptions,14
renamer_eco,hold_slack_ns,0.005102
renamer_eco,logic_power_mw,20.9968
renamer_eco,max_delays_ns,1.25
renamer_eco,period_ns,1.25
renamer_eco,power_mw,57.5021
renamer_eco,setup_slack_ns,0.003097
renamer_eco,synth_cells,88671
renamer_eco,timed_endpoints,26526
renamer_eco,wire_length_um,705800
