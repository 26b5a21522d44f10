# Slice clock tree and timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/port_buffers.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

# Load both corners, so that repair sees setup at SS and hold at FF
load_stage_corners $results/4_place_detailed.odb $repair_corners

# Read the constraints and check the scan enable tree
read_flow_constraints $::env(SDC) $scan_enable_port
set_layout_context
check_scan_enable $scan_enable_port

# Buffer the inputs that reach logic unbuffered
buffer_bare_inputs $port_buffer [list $clock_port $scan_enable_port]

# Estimate clock wires on M5
# The platform's clock wire value is about 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# Build the tree
build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size
report_cts -out_file $results/5_clock.cts.rpt

# Time the ports against the tree
set ::clock_tree_built 1
read_flow_constraints $::env(SDC) $scan_enable_port
estimate_parasitics -placement
report_clock_arrivals clk $repair_corners $results/5_clock.arrival.rpt
report_clock_skew
report_corner_timing $repair_corners $results/5_clock.before_repair.rpt

# Repair setup, then hold with a margin for flat timing at the top
repair_timing -setup -setup_margin $setup_margin
set hold_cells [get_lib_cells $hold_cell_patterns]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage $results/5_clock $repair_corners $hold_buffer_pattern

write_db $results/5_clock.odb
write_def $results/5_clock.def
write_verilog -remove_cells [list $tap_master] $results/5_clock.v
