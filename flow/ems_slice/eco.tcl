# Slice ECO

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/routing.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

load_stage_corners $results/7_route.odb $repair_corners
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $scan_enable_port
set_layout_context

# Time the routed slice on its extracted wires
foreach corner $repair_corners {
  read_spef -corner $corner $results/7_route.spef
}

# Keep the routed slice as it is unless an endpoint misses its margin
if {![eco_misses $eco_setup_margin $eco_hold_margin]} {
  puts "ECO: nothing to repair, the routed slice goes on unchanged"
  file copy -force $results/7_route.odb $results/7_eco.odb
  file copy -force $results/7_route.timing.paths.rpt $results/7_eco.timing.paths.rpt
  file mtime $results/7_eco.odb [clock seconds]
  exit
}

# Repair and route the changed nets
eco_repair $eco_setup_margin $eco_hold_margin [get_lib_cells $hold_cell_patterns] $results/7_eco.drc.rpt

# Fill, join the supplies and check wiring and the router's rules
finish_routing $filler_masters $results/7_eco.drc.rpt

# Save before extraction, which drops the router's patches
write_db $results/7_eco.odb
write_def $results/7_eco.def

# Report on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage $results/7_eco $repair_corners $hold_buffer_pattern
