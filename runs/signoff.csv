name,figure,value
renamer,bench_flush_cycles,4
renamer,bench_groups_per_kcycle,1000
renamer,bench_latency_cycles,5
renamer,cell_area_um2,10444.7
renamer,core_area_um2,20612.6
renamer,die_area_um2,21053.5
renamer,excepted_endpoints,280
renamer,exceptions,14
renamer,hold_slack_ns,0.006948
renamer,logic_power_mw,21.8103
renamer,max_delays_ns,1.25
renamer,period_ns,1.25
renamer,power_mw,58.6574
renamer,setup_slack_ns,0.003159
renamer,synth_cells,88104
renamer,timed_endpoints,26262
renamer,wire_length_um,700347
