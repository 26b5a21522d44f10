# Detailed placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/3_place_global.odb slow
read_sdc $::env(SDC)
set_layout_context
set block [ord::get_db_block]

# Buffer long and high-fanout nets, scan enable among them
estimate_parasitics -placement
repair_design

# Keep only registers and ties in a fenced region
# Buffers that repair puts behind a register join the register's region, so
# they are taken out and legalized beside it. In the slice this keeps the SRAM
# pin channel for the outer column's own registers.
foreach region [$block getRegions] {
  set released 0
  foreach inst [$region getRegionInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDFH* $master_name] && ![string match TIE* $master_name]} {
      $region removeInst $inst
      incr released
    }
  }
  puts "Region [$region getName]: $released repair cells moved out"
}

# Legalize and improve
detailed_placement
improve_placement
check_placement -verbose

report_placed_timing $results/4_place_detailed.timing.rpt
report_design_area

write_db $results/4_place_detailed.odb
write_def $results/4_place_detailed.def
