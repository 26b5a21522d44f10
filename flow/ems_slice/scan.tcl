# Slice scan chains

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/3_place_global.odb slow
set block [ord::get_db_block]

# Place the spare groups on a grid
# Four columns share the logic east of the SRAMs and a fifth runs in the
# channel between the two SRAM columns, each with five groups up the slice.
# The grid pitch of about 18 by 30 um keeps every register within 25 um of a
# group, which leaves room for legalization under the 30 um reach.
set die [$block getDieArea]
set sram_right 0
set sram_lefts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}]
    lappend sram_lefts [[$inst getBBox] xMin]
  }
}
set sram_lefts [lsort -unique -integer $sram_lefts]
set channel_left [expr {$sram_right}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters && [[$inst getBBox] xMin] == [lindex $sram_lefts 0]} {
    set channel_left [[$inst getBBox] xMax]
    break
  }
}
set logic_left [spare_microns $sram_right]
set logic_width [expr {[spare_microns [$die xMax]] - $logic_left}]
set columns [list [spare_microns [expr {($channel_left + [lindex $sram_lefts end]) / 2}]]]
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
