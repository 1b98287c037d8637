name,figure,value
mte_channel,bench_latency_cycles,13
mte_channel,bench_window_cycles,64
mte_channel,cell_area_um2,4170.64
mte_channel,core_area_um2,20942.9
mte_channel,die_area_um2,22215.7
mte_channel,excepted_endpoints,780
mte_channel,exceptions,10
mte_channel,hold_slack_ns,0.008512
mte_channel,max_delays_ns,1
mte_channel,period_ns,1
mte_channel,power_mw,57.6183
mte_channel,setup_slack_ns,0.067451
mte_channel,synth_cells,24314
mte_channel,timed_endpoints,21846
mte_channel,wire_length_um,198410
mte_top,bench_access_ring_cycles,14
mte_top,bench_fail_latency_cycles,17
mte_top,bench_window_cycles,64
mte_top,cell_area_um2,2763.43
mte_top,core_area_um2,320683
mte_top,die_area_um2,321941
mte_top,excepted_endpoints,340
mte_top,exceptions,14
mte_top,hold_slack_ns,0.00957
mte_top,max_delays_ns,1
mte_top,period_ns,1
mte_top,power_mw,468.787
mte_top,setup_slack_ns,0.093499
mte_top,synth_cells,9803
mte_top,timed_endpoints,12614
mte_top,wire_length_um,341908
