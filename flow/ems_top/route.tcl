# Top routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_top/settings.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routing.tcl
source $flow_dir/ems_top/arrivals.tcl
set results $::env(RESULTS_DIR)

load_clocked_stage $results/6_cts.odb
set block [ord::get_db_block]

# Route globally on M2 to M7
# The slices' obstructions close M1 to M6 over them and the keep-out's
# close M1 to M7, so M7 is the only layer that crosses a slice.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/7_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing {slow fast} $results/7_route.global.rpt
report_worst_slacks

# Repair what the global routes cost
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_hold_misses 3
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Route the repaired cells and then in detail
global_route -congestion_report_file $results/7_route.congestion.rpt
set_thread_count $::env(THREADS)
detailed_route -output_drc $results/7_route.drc.rpt -verbose 1

# Fill, join the supplies and check wiring and the router's rules
finish_routing $filler_masters $results/7_route.drc.rpt

write_db $results/7_route.odb
write_def $results/7_route.def
write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $results/7_route.v

# Extract the routed wires for the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_route.spef
