# Top final views

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_top/settings.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/ems_top/arrivals.tcl
set results $::env(RESULTS_DIR)
set final $::env(FINAL_DIR)

load_clocked_stage $results/7_eco.odb

# Route the revision ties to their via sites, except on a metal change, whose base has them
source $flow_dir/ems_top/revision.tcl
if {![info exists ::env(ECO_NAME)]} {
  stub_revision_ties $results/8_final.revision.rpt
  reroute_around_stubs $results/8_final.stubs.drc.rpt
}

# Write the database, DEF and netlist before extraction
write_db $final/ems_top.odb
write_def $final/ems_top.def
write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $final/ems_top.v

# Give M8 and M9 their resistance from the extraction rules
# The platform leaves them without one, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so every corner carries the same
# parasitics and differs in its cells. The typical file serves the hand-off
# and flat timing at TT, because this session times the slow and fast corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach name {ss tt ff} {
  write_spef $final/ems_top_$name.spef
}
foreach {corner name} {slow ss fast ff} {
  read_spef -corner $corner $final/ems_top_$name.spef
}
file copy -force $final/ems_top_ss.spef $final/ems_top.spef

# Report timing, clock arrivals and cell shares on the extracted wires
report_corner_timing {slow fast} $results/8_final.timing.rpt
report_worst_slacks
report_level_arrivals $results/8_final.clock.rpt
report_cell_mix hold* $results/8_final.cells.rpt
check_power_grid -net VDD
check_power_grid -net VSS
