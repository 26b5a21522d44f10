# Slice timing view of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_slice/settings.tcl
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set suffix [dict get $view_suffix $corner]

# Load this corner alone, so that the view gets its delays and no other
load_stage $final_dir/$top_module.odb $corner
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef $views_dir/${top_module}_$suffix.spef
}

# Read the constraints against the tree, without their port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the top read hold 20 to 25 ps better than flat timing.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC) {set_driving_cell}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${top_module}_$suffix -cell_name $top_module $views_dir/${top_module}_$suffix.lib

# Write the LEF once, from the slow session
# Every layer the slice uses is blocked over its whole outline, so the top
# routes only M7 across it and reaches the ports from the east edge.
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
}
