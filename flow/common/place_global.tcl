# Global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/2_pdn.odb slow
read_checked_sdc $::env(SDC)
check_constraints $results/3_place_global.setup.rpt
set_layout_context

# Place for timing against the clock tree still to come
place_for_timing $place_density

report_placed_timing $results/3_place_global.timing.rpt

write_db $results/3_place_global.odb
write_def $results/3_place_global.def
write_verilog -remove_cells [list $tap_master] $results/3_place_global.v
