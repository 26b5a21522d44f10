name,figure,value
ems_slice,bench_pixels_per_cycle,1
ems_slice,synth_cells,31348
ems_slice,die_area_um2,14245.3
ems_slice,core_area_um2,14245.3
ems_slice,cell_area_um2,5211.91
ems_slice,wire_length_um,193512
ems_slice,power_mw,47.8915
ems_slice,period_ns,0.889
ems_slice,setup_slack_ns,0.018827
ems_slice,hold_slack_ns,0.010844
ems_slice,timed_endpoints,24072
ems_slice,exceptions,2
ems_slice,excepted_endpoints,0
ems_top,bench_steady_start_ns,357.8
ems_top,bench_steady_end_ns,2179.6
ems_top,bench_pixels_per_cycle,4
ems_top,synth_cells,5265
ems_top,die_area_um2,75840.7
ems_top,core_area_um2,75840.7
ems_top,cell_area_um2,1257.16
ems_top,wire_length_um,151725
ems_top,power_mw,195.675
ems_top,period_ns,0.889
ems_top,setup_slack_ns,0.028786
ems_top,hold_slack_ns,0.008585
ems_top,timed_endpoints,11532
ems_top,exceptions,8
ems_top,excepted_endpoints,416
ems_top,max_delays_ns,0.889
ems_top,gpixel_per_s,4.49944
ems_top-eco1,bench_steady_start_ns,357.8
ems_top-eco1,bench_steady_end_ns,2179.6
ems_top-eco1,bench_pixels_per_cycle,4
ems_top-eco1,synth_cells,5388
ems_top-eco1,die_area_um2,75840.7
ems_top-eco1,core_area_um2,75840.7
ems_top-eco1,cell_area_um2,1262.76
ems_top-eco1,wire_length_um,152359
ems_top-eco1,power_mw,195.676
ems_top-eco1,period_ns,0.889
ems_top-eco1,setup_slack_ns,0.03033
ems_top-eco1,hold_slack_ns,0.008621
ems_top-eco1,timed_endpoints,11532
ems_top-eco1,exceptions,8
ems_top-eco1,excepted_endpoints,416
ems_top-eco1,max_delays_ns,0.889
ems_top-eco1,gpixel_per_s,4.49944
