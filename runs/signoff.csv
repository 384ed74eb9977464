name,figure,value
pdsc_slice,bench_cycles,5392
pdsc_slice,bench_px_per_kcycle,4000
pdsc_slice,cell_area_um2,14569.2
pdsc_slice,core_area_um2,28521.7
pdsc_slice,die_area_um2,28699
pdsc_slice,excepted_endpoints,0
pdsc_slice,exceptions,2
pdsc_slice,hold_slack_ns,0.006389
pdsc_slice,period_ns,0.68
pdsc_slice,power_mw,65.3427
pdsc_slice,setup_slack_ns,0.017927
pdsc_slice,synth_cells,77417
pdsc_slice,timed_endpoints,77306
pdsc_slice,wire_length_um,683596
pdsc_top,bench_cycles,5392
pdsc_top,bench_px_per_kcycle,4000
pdsc_top,cell_area_um2,1772.8
pdsc_top,core_area_um2,20817.9
pdsc_top,die_area_um2,147728
pdsc_top,excepted_endpoints,4
pdsc_top,exceptions,4
pdsc_top,hold_slack_ns,0.01224
pdsc_top,max_delays_ns,0.68
pdsc_top,period_ns,0.68
pdsc_top,power_mw,307.353
pdsc_top,setup_slack_ns,0.019741
pdsc_top,synth_cells,7560
pdsc_top,timed_endpoints,12440
pdsc_top,wire_length_um,138353
