name,figure,value
ddrc,bench_burst_cycles_x100,200
ddrc,bench_read_latency_cycles,11
ddrc,cell_area_um2,10595.5
ddrc,core_area_um2,60221.5
ddrc,die_area_um2,61437.6
ddrc,excepted_endpoints,344
ddrc,exceptions,22
ddrc,hold_slack_ns,-0.080811
ddrc,max_delays_ns,0.6
ddrc,period_ns,1.176
ddrc,power_mw,93.6706
ddrc,setup_slack_ns,-0.287083
ddrc,synth_cells,54782
ddrc,timed_endpoints,62026
ddrc,wire_length_um,896205
ddrc_copy,bench_burst_cycles_x100,200
ddrc_copy,bench_read_latency_cycles,11
ddrc_copy,cell_area_um2,11802.3
ddrc_copy,core_area_um2,16601.5
ddrc_copy,die_area_um2,16977.8
ddrc_copy,excepted_endpoints,0
ddrc_copy,exceptions,2
ddrc_copy,hold_slack_ns,0.008592
ddrc_copy,period_ns,1.176
ddrc_copy,power_mw,20.8284
ddrc_copy,setup_slack_ns,-0.115118
ddrc_copy,synth_cells,64755
ddrc_copy,timed_endpoints,58156
ddrc_copy,wire_length_um,643898
