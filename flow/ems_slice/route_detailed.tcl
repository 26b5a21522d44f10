# Slice detailed routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routing.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

load_stage_corners $results/6_route_global.odb $repair_corners

# Read the constraints against the built tree
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $scan_enable_port
set_layout_context
set rules_file $platform_dir/rcx_patterns.rules
use_extraction_rules $rules_file

# Route in detail
detailed_route -output_drc $results/7_route.drc.rpt -verbose 1

# Repair on extracted wires, routing each round again
repair_on_routes $routed_setup_margin $hold_margin $rules_file

# Fill, join the supplies and check wiring and the router's rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
finish_routing $filler_masters $results/7_route.drc.rpt

# Save before extraction, which drops the router's patches
write_db $results/7_route.odb
write_def $results/7_route.def

# Report on extracted wires and keep them for the ECO
extract_parasitics -ext_model_file $rules_file
write_spef $results/7_route.spef
report_stage $results/7_route $repair_corners $hold_buffer_pattern
