# Slice global routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

load_stage_corners $results/5_clock.odb $repair_corners

# Read the constraints against the built tree
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $scan_enable_port
set_layout_context
use_extraction_rules $platform_dir/rcx_patterns.rules

# Route on the grid
global_route -verbose -congestion_report_file $results/6_route_global.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $repair_corners $results/6_route_global.before_repair.rpt

# Repair against the routes and route the changed nets again
repair_timing -setup -setup_margin $setup_margin
set hold_cells [get_lib_cells $hold_cell_patterns]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route

# Report
estimate_parasitics -global_routing
report_stage $results/6_route_global $repair_corners $hold_buffer_pattern

write_db $results/6_route_global.odb
write_def $results/6_route_global.def
