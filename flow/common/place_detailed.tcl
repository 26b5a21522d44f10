# Detailed placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS_DIR)

# Start from global placement, or from the stage named in PLACED_STAGE
set placed_stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "3_place_global"}]
load_stage $results/$placed_stage.odb slow
read_checked_sdc $::env(SDC)
set_layout_context
set block [ord::get_db_block]

# Buffer long and high-fanout nets, scan enable among them
estimate_parasitics -placement
repair_design

# Take repair cells out of fenced regions
# A buffer that repair adds joins the region of the cell that it drives from,
# so the cells made by placement and repair are taken out and legalized beside
# the region. In the slice this keeps the SRAM pin channel for the cells that
# the floorplan put there.
foreach region [$block getRegions] {
  set released 0
  foreach inst [$region getRegionInsts] {
    if {[$inst getSourceType] eq "TIMING"} {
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
write_verilog -remove_cells [list $tap_master] $results/4_place_detailed.v
