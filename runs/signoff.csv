name,figure,value
ems_slice,bench_pixels_per_cycle,1
ems_slice,synth_cells,31653
ems_slice,die_area_um2,14245.3
ems_slice,core_area_um2,14245.3
ems_slice,cell_area_um2,5242.36
ems_slice,wire_length_um,196830
ems_slice,power_mw,37.2424
ems_slice,period_ns,0.889
ems_slice,setup_slack_ns,0.023263
ems_slice,hold_slack_ns,0.01059
ems_slice,timed_endpoints,24328
ems_slice,exceptions,2
ems_slice,excepted_endpoints,0
ems_top,bench_steady_start_ns,357.8
ems_top,bench_steady_end_ns,2179.6
ems_top,bench_pixels_per_cycle,4
ems_top,synth_cells,5388
ems_top,die_area_um2,75840.7
ems_top,core_area_um2,75840.7
ems_top,cell_area_um2,1291.86
ems_top,wire_length_um,152194
ems_top,power_mw,153.245
ems_top,period_ns,0.889
ems_top,setup_slack_ns,0.046097
ems_top,hold_slack_ns,0.005617
ems_top,timed_endpoints,11532
ems_top,exceptions,8
ems_top,excepted_endpoints,416
ems_top,max_delays_ns,0.889
ems_top,gpixel_per_s,4.49944
