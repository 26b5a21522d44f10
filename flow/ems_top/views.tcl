# Top timing view of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_top/settings.tcl
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
file mkdir $views_dir

# Load this corner alone, the slices with their view of the same corner
load_stage $final_dir/$top_module.odb $corner
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef $final_dir/${top_module}_$suffix.spef
}

# Read the constraints against the built tree, without their port drivers
# write_timing_model counts the clock port's driving cell into every arc.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC) {set_driving_cell}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set library $views_dir/${top_module}_$suffix.lib
write_timing_model -library_name ${top_module}_$suffix -cell_name $top_module $library

# Write the LEF once, from the slow session
# Every layer that the top uses is blocked over its whole outline, M8 and M9
# with the supply straps among them, so nothing of the chip routes across it.
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
}
