# Top ECO

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/routing.tcl
source $flow_dir/ems_top/settings.tcl
source $flow_dir/ems_top/arrivals.tcl
set results $::env(RESULTS_DIR)

load_clocked_stage $results/7_balance.odb

# Time the routed top on its extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_route.spef
}
report_worst_slacks

# Ask the eye outputs for more hold where the settings say so
# The port budgets count from the mean arrival of the top's registers, which
# an integrator's clock meets without the early derate that this timing gives
# the reference pin, so the outputs need that much more hold than the margin.
if {[info exists eco_output_hold_extra]} {
  set_output_delay {*}[at_mean_arrival clk] -min -add_delay [expr {-$eco_output_hold_extra}] [get_ports eye*]
  report_worst_slacks
}

# Keep the routed top as it is unless an endpoint misses its margin
if {![eco_misses $eco_setup_margin $eco_hold_margin]} {
  puts "ECO: nothing to repair, the balanced top goes on unchanged"
  file copy -force $results/7_balance.odb $results/7_eco.odb
  file mtime $results/7_eco.odb [clock seconds]
  exit
}

# Repair and route the changed nets
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
eco_repair $eco_setup_margin $eco_hold_margin $hold_cells $results/7_eco.drc.rpt

# Fill, join the supplies and check wiring and the router's rules
finish_routing $filler_masters $results/7_eco.drc.rpt

write_db $results/7_eco.odb
write_def $results/7_eco.def

# Report on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slacks
report_cell_mix hold* $results/7_eco.cells.rpt
