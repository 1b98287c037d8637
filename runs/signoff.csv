name,figure,value
mte_channel,bench_latency_cycles,13
mte_channel,bench_window_cycles,64
mte_channel,cell_area_um2,4219.67
mte_channel,core_area_um2,20480.1
mte_channel,die_area_um2,21738
mte_channel,excepted_endpoints,780
mte_channel,exceptions,10
mte_channel,hold_slack_ns,0.009672
mte_channel,max_delays_ns,1
mte_channel,period_ns,1
mte_channel,power_mw,57.6521
mte_channel,setup_slack_ns,0.132538
mte_channel,synth_cells,24043
mte_channel,timed_endpoints,21846
mte_channel,wire_length_um,202799
mte_channel_eco,bench_latency_cycles,13
mte_channel_eco,bench_window_cycles,64
mte_channel_eco,cell_area_um2,4219.67
mte_channel_eco,core_area_um2,20480.1
mte_channel_eco,die_area_um2,21738
mte_channel_eco,excepted_endpoints,780
mte_channel_eco,exceptions,10
mte_channel_eco,hold_slack_ns,0.009672
mte_channel_eco,max_delays_ns,1
mte_channel_eco,period_ns,1
mte_channel_eco,power_mw,57.6521
mte_channel_eco,setup_slack_ns,0.132538
mte_channel_eco,synth_cells,24043
mte_channel_eco,timed_endpoints,21846
mte_channel_eco,wire_length_um,202800
mte_top,bench_access_ring_cycles,14
mte_top,bench_fail_latency_cycles,17
mte_top,bench_window_cycles,64
mte_top,cell_area_um2,2996.9
mte_top,core_area_um2,314473
mte_top,die_area_um2,315715
mte_top,excepted_endpoints,340
mte_top,exceptions,14
mte_top,hold_slack_ns,0.005269
mte_top,max_delays_ns,1
mte_top,period_ns,1
mte_top,power_mw,468.77
mte_top,setup_slack_ns,0.103374
mte_top,synth_cells,10459
mte_top,timed_endpoints,12618
mte_top,wire_length_um,340598
mte_top_eco,bench_access_ring_cycles,14
mte_top_eco,bench_fail_latency_cycles,17
mte_top_eco,bench_window_cycles,64
mte_top_eco,cell_area_um2,3017.16
mte_top_eco,core_area_um2,314473
mte_top_eco,die_area_um2,315715
mte_top_eco,excepted_endpoints,340
mte_top_eco,exceptions,14
mte_top_eco,hold_slack_ns,0.008004
mte_top_eco,max_delays_ns,1
mte_top_eco,period_ns,1
mte_top_eco,power_mw,468.99
mte_top_eco,setup_slack_ns,0.121799
mte_top_eco,synth_cells,10454
mte_top_eco,timed_endpoints,12614
mte_top_eco,wire_length_um,342095
mte_top_repeat,bench_access_ring_cycles,14
mte_top_repeat,bench_fail_latency_cycles,17
mte_top_repeat,bench_window_cycles,64
mte_top_repeat,cell_area_um2,3017.16
mte_top_repeat,core_area_um2,314473
mte_top_repeat,die_area_um2,315715
mte_top_repeat,excepted_endpoints,340
mte_top_repeat,exceptions,14
mte_top_repeat,hold_slack_ns,0.008004
mte_top_repeat,max_delays_ns,1
mte_top_repeat,period_ns,1
mte_top_repeat,power_mw,468.991
mte_top_repeat,setup_slack_ns,0.121434
mte_top_repeat,synth_cells,10433
mte_top_repeat,timed_endpoints,12618
mte_top_repeat,wire_length_um,342212
