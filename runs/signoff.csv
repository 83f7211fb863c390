name,figure,value
dmap_chan,bench_chan_mbins_per_s,1012
dmap_chan,bench_latency_cycles,23
dmap_chan,cell_area_um2,8123.22
dmap_chan,core_area_um2,26761
dmap_chan,die_area_um2,27486.9
dmap_chan,excepted_endpoints,0
dmap_chan,exceptions,4
dmap_chan,hold_slack_ns,0.001594
dmap_chan,period_ns,0.889
dmap_chan,power_mw,57.0481
dmap_chan,setup_slack_ns,0.001576
dmap_chan,synth_cells,58141
dmap_chan,timed_endpoints,25760
dmap_chan,wire_length_um,334475
dmap_top,bench_chan_mbins_per_s,1012
dmap_top,bench_latency_cycles,23
dmap_top,cell_area_um2,7801.51
dmap_top,core_area_um2,241553
dmap_top,die_area_um2,244588
dmap_top,excepted_endpoints,352
dmap_top,exceptions,20
dmap_top,hold_slack_ns,0.003635
dmap_top,max_delays_ns,18.889
dmap_top,period_ns,0.889
dmap_top,power_mw,284.097
dmap_top,setup_slack_ns,0.008801
dmap_top,synth_cells,37196
dmap_top,timed_endpoints,49062
dmap_top,wire_length_um,416154
