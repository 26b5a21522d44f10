# Slice scan chains

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/3_place_global.odb slow
set block [ord::get_db_block]

# Collect the scan flops, all on the one clock of the slice
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "Scan: [llength $flops] flops into $scan_chain_count chains"

# Order them by place and stitch
set chains [order_scan_chains $flops $scan_chain_count $scan_strip_height]
stitch_scan_chains $chains $scan_input_port $scan_output_port
report_scan_chains $chains
write_scan_chains $chains $results/scan $scan_input_port $scan_output_port

write_db $results/3_scan.odb
write_def $results/3_scan.def
write_verilog -remove_cells [list $tap_master] $results/3_scan.v
