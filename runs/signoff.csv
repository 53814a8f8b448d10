name,figure,value
fre_slice,bench_ingress_per_cycle,1
fre_slice,bench_passthrough_cycles,16
fre_slice,cell_area_um2,13410.3
fre_slice,core_area_um2,58392
fre_slice,die_area_um2,58936.1
fre_slice,excepted_endpoints,0
fre_slice,exceptions,2
fre_slice,hold_slack_ns,0.008291
fre_slice,period_ns,0.73529
fre_slice,power_mw,130.038
fre_slice,setup_slack_ns,0.016956
fre_slice,synth_cells,60658
fre_slice,timed_endpoints,85248
fre_slice,wire_length_um,994351
fre_slice_eco,bench_ingress_per_cycle,1
fre_slice_eco,bench_passthrough_cycles,16
fre_slice_eco,cell_area_um2,13411.2
fre_slice_eco,core_area_um2,58392
fre_slice_eco,die_area_um2,58936.1
fre_slice_eco,excepted_endpoints,0
fre_slice_eco,exceptions,2
fre_slice_eco,hold_slack_ns,0.008211
fre_slice_eco,period_ns,0.70922
fre_slice_eco,power_mw,133.214
fre_slice_eco,setup_slack_ns,0.008496
fre_slice_eco,synth_cells,60658
fre_slice_eco,timed_endpoints,85248
fre_slice_eco,wire_length_um,994436
fre_top,bench_ingress_per_cycle,1
fre_top,bench_passthrough_cycles,16
fre_top,cell_area_um2,8169.2
fre_top,core_area_um2,44333.8
fre_top,die_area_um2,295219
fre_top,excepted_endpoints,12
fre_top,exceptions,8
fre_top,hold_slack_ns,0.010197
fre_top,max_delays_ns,0.7353
fre_top,period_ns,0.73529
fre_top,power_mw,633.225
fre_top,setup_slack_ns,0.021321
fre_top,synth_cells,26990
fre_top,timed_endpoints,57570
fre_top,wire_length_um,1.07649e+06
fre_top_eco,bench_ingress_per_cycle,1
fre_top_eco,bench_passthrough_cycles,16
fre_top_eco,cell_area_um2,8169.74
fre_top_eco,core_area_um2,44333.8
fre_top_eco,die_area_um2,295219
fre_top_eco,excepted_endpoints,15
fre_top_eco,exceptions,10
fre_top_eco,hold_slack_ns,0.010196
fre_top_eco,max_delays_ns,1.44452
fre_top_eco,period_ns,0.70922
fre_top_eco,power_mw,649.8
fre_top_eco,setup_slack_ns,0.005679
fre_top_eco,synth_cells,26990
fre_top_eco,timed_endpoints,57570
fre_top_eco,wire_length_um,1.07647e+06
