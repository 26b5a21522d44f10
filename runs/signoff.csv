name,figure,value
ems_slice,bench_pixels_per_cycle,1
ems_slice,cell_area_um2,5127.82
ems_slice,core_area_um2,13999.1
ems_slice,die_area_um2,13999.1
ems_slice,excepted_endpoints,0
ems_slice,exceptions,2
ems_slice,hold_slack_ns,0.010846
ems_slice,period_ns,0.74
ems_slice,power_mw,41.0882
ems_slice,setup_slack_ns,0.023243
ems_slice,synth_cells,30159
ems_slice,timed_endpoints,23812
ems_slice,wire_length_um,196735
ems_slice-r64,bench_pixels_per_cycle,1
ems_slice-r64,cell_area_um2,5314.42
ems_slice-r64,core_area_um2,17202.7
ems_slice-r64,die_area_um2,17202.7
ems_slice-r64,excepted_endpoints,0
ems_slice-r64,exceptions,2
ems_slice-r64,hold_slack_ns,0.011196
ems_slice-r64,period_ns,0.74
ems_slice-r64,power_mw,59.2182
ems_slice-r64,setup_slack_ns,0.023674
ems_slice-r64,synth_cells,30323
ems_slice-r64,timed_endpoints,25138
ems_slice-r64,wire_length_um,307525
ems_top,bench_pixels_per_cycle,4
ems_top,bench_steady_end_ns,1856.7
ems_top,bench_steady_start_ns,341.9
ems_top,cell_area_um2,1291.88
ems_top,core_area_um2,69802.7
ems_top,die_area_um2,69802.7
ems_top,excepted_endpoints,416
ems_top,exceptions,8
ems_top,gpixel_per_s,5.40541
ems_top,hold_slack_ns,0.009337
ems_top,max_delays_ns,0.74
ems_top,period_ns,0.74
ems_top,power_mw,169.335
ems_top,setup_slack_ns,0.056206
ems_top,synth_cells,5377
ems_top,timed_endpoints,11596
ems_top,wire_length_um,142102
ems_top-r64,bench_pixels_per_cycle,4
ems_top-r64,bench_steady_end_ns,1856.7
ems_top-r64,bench_steady_start_ns,341.9
ems_top-r64,cell_area_um2,1297.96
ems_top-r64,core_area_um2,84048.4
ems_top-r64,die_area_um2,84048.4
ems_top-r64,excepted_endpoints,416
ems_top-r64,exceptions,8
ems_top-r64,gpixel_per_s,5.40541
ems_top-r64,hold_slack_ns,0.008825
ems_top-r64,max_delays_ns,0.74
ems_top-r64,period_ns,0.74
ems_top-r64,power_mw,241.914
ems_top-r64,setup_slack_ns,0.036034
ems_top-r64,synth_cells,5377
ems_top-r64,timed_endpoints,11604
ems_top-r64,wire_length_um,153042
