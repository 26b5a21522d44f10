# Slice scan chains, R64 derivative

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/3_place_global.odb slow
set block [ord::get_db_block]

# Place the spare groups on a grid
# Four columns share the logic east of the arrays, and one more runs in each
# pin channel, each with five groups up the slice, so that the registers in
# the channels stay within reach of a group.
set die [$block getDieArea]
set sram_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}]
  }
}
set columns {}
foreach region [$block getRegions] {
  if {[string match sram_channel* [$region getName]]} {
    set box [lindex [$region getBoundaries] 0]
    lappend columns [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set logic_left [spare_microns $sram_right]
set logic_width [expr {[spare_microns [$die xMax]] - $logic_left}]
for {set column 0} {$column < $spare_columns} {incr column} {
  lappend columns [expr {$logic_left + ($column + 0.5) * $logic_width / $spare_columns}]
}
set points {}
set die_height [spare_microns [$die yMax]]
foreach x $columns {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {($row + 0.5) * $die_height / $spare_rows}]
    lappend points [list [format "spare_g%02d" [llength $points]] $x $y clk]
  }
}
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
add_spare_groups $points [dict create clk $clock_net] $enable_net $results/spares.tsv

# Keep each channel's spare groups inside its region
# Legalization moves cells that are not a region's own out of an exclusive
# region, which took the groups in the channels up to 30 um from their
# points and their registers out of reach.
foreach region [$block getRegions] {
  if {![string match sram_channel* [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set members 0
  foreach point $points {
    lassign $point group x
    set x [expr {round($x * [$block getDefUnits])}]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[string match ${group}_* [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
  }
  puts "Spares: $members cells kept in [$region getName]"
}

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

# Report how far the registers stand from the groups
set registers [lmap inst $flops {
  if {[string match spare_g* [$inst getName]]} continue
  set inst
}]
report_spare_reach $registers $spare_reach

write_db $results/3_scan.odb
write_def $results/3_scan.def
write_verilog -remove_cells [list $tap_master] $results/3_scan.v
