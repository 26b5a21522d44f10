name,figure,value
ems_slice,bench_pixels_per_cycle,1
ems_slice,cell_area_um2,5219.06
ems_slice,core_area_um2,12982.4
ems_slice,die_area_um2,14245.8
ems_slice,excepted_endpoints,0
ems_slice,exceptions,2
ems_slice,hold_slack_ns,0.011086
ems_slice,period_ns,0.889
ems_slice,power_mw,48.1251
ems_slice,setup_slack_ns,0.021385
ems_slice,synth_cells,31348
ems_slice,timed_endpoints,24072
ems_slice,wire_length_um,210720
