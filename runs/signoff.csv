name,figure,value
fre_slice,bench_ingress_per_cycle,0.984
fre_slice,bench_passthrough_cycles,16
fre_slice,cell_area_um2,12860.4
fre_slice,core_area_um2,58392
fre_slice,die_area_um2,58936.1
fre_slice,excepted_endpoints,0
fre_slice,exceptions,2
fre_slice,hold_slack_ns,0.005077
fre_slice,period_ns,0.73529
fre_slice,power_mw,130.143
fre_slice,setup_slack_ns,0.015132
fre_slice,synth_cells,60296
fre_slice,timed_endpoints,80420
fre_slice,wire_length_um,977976
