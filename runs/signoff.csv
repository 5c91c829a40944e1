name,figure,value
cascabel_dfs,bench_frame_cycles,112
cascabel_dfs,bench_slot_latency_cycles,549
cascabel_dfs,cell_area_um2,9492.54
cascabel_dfs,core_area_um2,24592.5
cascabel_dfs,die_area_um2,25993.5
cascabel_dfs,excepted_endpoints,1344
cascabel_dfs,exceptions,27
cascabel_dfs,hold_slack_ns,0.007144
cascabel_dfs,max_delays_ns,12.8929
cascabel_dfs,period_ns,0.892857
cascabel_dfs,power_mw,31.4738
cascabel_dfs,setup_slack_ns,0.016262
cascabel_dfs,synth_cells,57753
cascabel_dfs,timed_endpoints,53822
cascabel_dfs,wire_length_um,351622
cascabel_dfs4,bench_frame_cycles,112
cascabel_dfs4,bench_slot_latency_cycles,551
cascabel_dfs4,cell_area_um2,10070.6
cascabel_dfs4,core_area_um2,25397.6
cascabel_dfs4,die_area_um2,26821.5
cascabel_dfs4,excepted_endpoints,1344
cascabel_dfs4,exceptions,27
cascabel_dfs4,hold_slack_ns,0.006903
cascabel_dfs4,max_delays_ns,12.8929
cascabel_dfs4,period_ns,0.892857
cascabel_dfs4,power_mw,34.7487
cascabel_dfs4,setup_slack_ns,0.022216
cascabel_dfs4,synth_cells,60565
cascabel_dfs4,timed_endpoints,58002
cascabel_dfs4,wire_length_um,365624
cascabel_dfs_rev2,bench_frame_cycles,112
cascabel_dfs_rev2,bench_slot_latency_cycles,549
cascabel_dfs_rev2,cell_area_um2,9406.4
cascabel_dfs_rev2,core_area_um2,24592.5
cascabel_dfs_rev2,die_area_um2,25993.5
cascabel_dfs_rev2,excepted_endpoints,1336
cascabel_dfs_rev2,exceptions,27
cascabel_dfs_rev2,hold_slack_ns,0.002532
cascabel_dfs_rev2,max_delays_ns,12.8929
cascabel_dfs_rev2,period_ns,0.892857
cascabel_dfs_rev2,power_mw,30.8435
cascabel_dfs_rev2,setup_slack_ns,0.011053
cascabel_dfs_rev2,synth_cells,57593
cascabel_dfs_rev2,timed_endpoints,53798
cascabel_dfs_rev2,wire_length_um,347954
