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
fre_top,bench_ingress_per_cycle,0.984
fre_top,bench_passthrough_cycles,16
fre_top,cell_area_um2,7625.6
fre_top,core_area_um2,44258.9
fre_top,die_area_um2,294315
fre_top,excepted_endpoints,122
fre_top,exceptions,8
fre_top,hold_slack_ns,0.011886
fre_top,max_delays_ns,0.7353
fre_top,period_ns,0.73529
fre_top,power_mw,629.939
fre_top,setup_slack_ns,0.00343
fre_top,synth_cells,26917
fre_top,timed_endpoints,57565
fre_top,wire_length_um,1.04472e+06
