# Slice abstract for the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)

# Load one corner only, so that the view gets that corner's delays alone
load_stage $results/4_place_detailed.odb $corner

# Read the constraints without their port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the top read hold 20 to 25 ps better than flat timing.
read_checked_sdc $::env(SDC) {set_driving_cell}

# Time the placed slice at this corner
set_layout_context
estimate_parasitics -placement

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $results/${top_module}_$corner.lib

# Write the LEF once, from the slow session
# Every layer the slice uses is blocked over its whole outline, so the top
# routes only M7 across it and reaches the ports from the east edge.
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $results/$top_module.lef
}
