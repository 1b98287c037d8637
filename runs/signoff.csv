name,figure,value
mte_channel,bench_latency_cycles,13
mte_channel,bench_window_cycles,64
mte_channel,cell_area_um2,4209.71
mte_channel,core_area_um2,20017.3
mte_channel,die_area_um2,21260.2
mte_channel,excepted_endpoints,780
mte_channel,exceptions,10
mte_channel,hold_slack_ns,0.008961
mte_channel,max_delays_ns,1
mte_channel,period_ns,1
mte_channel,power_mw,57.5971
mte_channel,setup_slack_ns,0.088293
mte_channel,synth_cells,24314
mte_channel,timed_endpoints,21846
mte_channel,wire_length_um,198068
mte_top,bench_access_ring_cycles,14
mte_top,bench_fail_latency_cycles,17
mte_top,bench_window_cycles,64
mte_top,cell_area_um2,2775.35
mte_top,core_area_um2,308262
mte_top,die_area_um2,309489
mte_top,excepted_endpoints,340
mte_top,exceptions,14
mte_top,hold_slack_ns,0.002392
mte_top,max_delays_ns,1
mte_top,period_ns,1
mte_top,power_mw,468.626
mte_top,setup_slack_ns,0.091862
mte_top,synth_cells,9786
mte_top,timed_endpoints,12614
mte_top,wire_length_um,334009
