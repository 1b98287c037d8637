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
