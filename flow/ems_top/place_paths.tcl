# Top port and station paths at placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_top/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/4_place_detailed.odb slow
read_checked_sdc $::env(SDC)
set_layout_context
estimate_parasitics -placement

# Report the worst path of each group
proc report_group {title from to} {
  puts "== $title"
  report_checks -path_delay max -from $from -to $to -format end -group_path_count 3 -digits 1
  report_checks -path_delay max -from $from -to $to -fields {fanout capacitance} -digits 1
}

set slice_inputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
set stations [get_cells -hierarchical *u_station.*_DFF*]
report_group "ray ports to their registers" [get_ports ray*] [all_registers -data_pins]
report_group "fill ports to their registers" [get_ports fill*] [all_registers -data_pins]
report_group "stations to the slices" [get_pins -of_objects $stations -filter "direction == output"] $slice_inputs
report_group "slices to the eye stations" $slice_outputs [all_registers -data_pins]
report_group "eye stations to the ports" [all_registers -clock_pins] [get_ports eye*]
