name,figure,value
ems_slice,bench_pixels_per_cycle,1
ems_slice,synth_cells,33353
ems_slice,die_area_um2,14640.3
ems_slice,core_area_um2,14640.3
ems_slice,cell_area_um2,5508.09
ems_slice,wire_length_um,208259
ems_slice,power_mw,42.576
ems_slice,period_ns,0.74
ems_slice,setup_slack_ns,0.020337
ems_slice,hold_slack_ns,0.010569
ems_slice,timed_endpoints,24428
ems_slice,exceptions,2
ems_slice,excepted_endpoints,0
ems_slice-grey,bench_pixels_per_cycle,1
ems_slice-grey,synth_cells,33367
ems_slice-grey,die_area_um2,14640.3
ems_slice-grey,core_area_um2,14640.3
ems_slice-grey,cell_area_um2,5508.09
ems_slice-grey,wire_length_um,208332
ems_slice-grey,power_mw,42.5794
ems_slice-grey,period_ns,0.74
ems_slice-grey,setup_slack_ns,0.020332
ems_slice-grey,hold_slack_ns,0.010569
ems_slice-grey,timed_endpoints,24428
ems_slice-grey,exceptions,2
ems_slice-grey,excepted_endpoints,0
ems_top,bench_steady_start_ns,341.9
ems_top,bench_steady_end_ns,1856.7
ems_top,bench_pixels_per_cycle,4
ems_top,synth_cells,5355
ems_top,die_area_um2,77826.1
ems_top,core_area_um2,77826.1
ems_top,cell_area_um2,1312.94
ems_top,wire_length_um,155875
ems_top,power_mw,175.123
ems_top,period_ns,0.74
ems_top,setup_slack_ns,0.008977
ems_top,hold_slack_ns,0.008547
ems_top,timed_endpoints,11608
ems_top,exceptions,8
ems_top,excepted_endpoints,416
ems_top,max_delays_ns,0.74
ems_top,gpixel_per_s,5.40541
ems_top-grey,bench_steady_start_ns,341.9
ems_top-grey,bench_steady_end_ns,1856.7
ems_top-grey,bench_pixels_per_cycle,4
ems_top-grey,synth_cells,5377
ems_top-grey,die_area_um2,77826.1
ems_top-grey,core_area_um2,77826.1
ems_top-grey,cell_area_um2,1312.94
ems_top-grey,wire_length_um,155875
ems_top-grey,power_mw,175.136
ems_top-grey,period_ns,0.74
ems_top-grey,setup_slack_ns,0.008977
ems_top-grey,hold_slack_ns,0.008547
ems_top-grey,timed_endpoints,11608
ems_top-grey,exceptions,8
ems_top-grey,excepted_endpoints,416
ems_top-grey,max_delays_ns,0.74
ems_top-grey,gpixel_per_s,5.40541
