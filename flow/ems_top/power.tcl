# Top power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/power.tcl
source $flow_dir/ems_top/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/1_floorplan.odb {}

# Connect every supply pin, the slices' too
connect_supplies

# Build the spine grid and the die-wide M7 to M9 mesh
# M7 straps every 10.8 um take about a tenth of the M7 tracks over the slices,
# which the top's own signals need. M8 and M9 carry power alone, so their wide
# straps are dense. Cut pitches keep V6 and V7 cuts 46 nm apart (rule 45) and
# V8 cuts 74 nm apart.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps above them
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Insert the grid and keep its pins on M9
pdngen
keep_supply_pins_on $supply_pin_layer

# Place the ports where release 1.1 has them
# The pin table is taken from release 1.1's LEF, so that the block stays a drop-in
# replacement. Those places were chosen over the spine on M5 and M7, clear of every
# strap that reaches the north or south edge (the north edge has 449 ports, more
# than M5 alone holds at two tracks apart).
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}
set north [ports_of $north_ports]
set south [ports_of $south_ports]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_top [[$block getDieArea] yMax]
set pin_table [open $flow_dir/ems_top/pins.txt]
set rows {}
while {[gets $pin_table line] >= 0} {
  if {![string match "#*" $line]} {
    lappend rows $line
  }
}
close $pin_table

# Move the north pins up to this die's top edge
# A taller slice makes a taller die. The pins keep their x, so they stay on
# their tracks and clear of the straps.
set table_top [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 5}]]
set north_shift [expr {$die_top / double($dbu) - $table_top}]
puts [format "Pin table: north edge at %.3f um, moved up %.3f um to the die top" $table_top $north_shift]
set placed 0
foreach line $rows {
  lassign $line name layer x_low y_low x_high y_high
  if {$y_high == $table_top} {
    set y_low [expr {$y_low + $north_shift}]
    set y_high [expr {$y_high + $north_shift}]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the pin table names $name, which is no port"
  }
  set pin [odb::dbBPin_create $bterm]
  set box [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $dbu)}}]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
  $pin setPlacementStatus PLACED
  incr placed
}

# Check that every port is placed, on its own edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {($name in $north) == ($name in $south)} {
    error "port $name must be on exactly one of the north and south edges"
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port $name is not in the pin table"
  }
  set box [$bterm getBBox]
  if {($name in $north) != ([$box yMax] == $die_top) || ($name in $south) != ([$box yMin] == 0)} {
    error "port $name is not on its edge"
  }
}
puts "Ports: $placed placed from the pin table, [llength $north] north, [llength $south] south"

# Check that every rail and slice pin reaches the grid
check_supplies

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
