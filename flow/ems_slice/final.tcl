# Slice final database, netlists and parasitics

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $final_dir $views_dir

load_stage $results/7_eco.odb slow

# Check that repair kept the scan enable tree whole
check_scan_enable $scan_enable_port

# List the port registers, which start or end a path through a data port
# The top balances its clock against these registers.
set data_ports {}
foreach port [get_ports *] {
  if {![string match {clk} [get_name $port]] && ![string match {scan_*} [get_name $port]] && ![string match {rst_n} [get_name $port]]} {
    lappend data_ports $port
  }
}
set port_registers {}
foreach pin [get_fanout -from [get_ports -quiet -filter "direction == input" $data_ports] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports -quiet -filter "direction == output" $data_ports] -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set handle [open $final_dir/port_registers.txt w]
set count 0
foreach name [lsort [dict keys $port_registers]] {
  if {[string match SDFH* [get_property [get_cells $name] ref_name]]} {
    puts $handle $name
    incr count
  }
}
close $handle
puts "Port registers: $count of [llength $data_ports] data ports"

# Write the database and DEF before extraction, which drops the router's patches
write_db $final_dir/$top_module.odb
write_def $final_dir/$top_module.def

# Write the netlist for simulation without taps and fillers, and one for LVS with every cell
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $tap_master [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final_dir/$top_module.v
write_verilog -include_pwr_gnd $final_dir/$top_module.lvs.v

# Extract parasitics for each corner
# The platform has one set of extraction rules, so the three files hold the
# same values under each corner's name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $views_dir/${top_module}_[dict get $view_suffix $corner].spef
}
