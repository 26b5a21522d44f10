# Top power grid, R64 derivative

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
# which the top's own signals need. M8 and M9 carry power alone: the R64 slices
# draw about 40% more than the base's, so M8 and M9 take the layers' widest
# strap, 2.0 um, with each rail every 6.0 um and the 1.0 um spacing that the
# width asks for. Cut pitches keep V6 and V7 cuts 46 nm apart (rule 45) and
# V8 cuts 74 nm apart.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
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

# Place the ports by the pin plan
source $flow_dir/ems_top/pins.tcl

# Sort the ports onto the north and south edges
# Each slice's chain ports go to the edge nearest that slice, so the north
# pair's go north with the rays and the eyes.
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
set south {}
foreach name [ports_of $south_ports] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> - bit] && $bit in $north_scan_bits} {
    lappend north $name
  } else {
    lappend south $name
  }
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
    error "port $name has no place"
  }
  set box [$bterm getBBox]
  if {($name in $north) != ([$box yMax] == $die_top) || ($name in $south) != ([$box yMin] == 0)} {
    error "port $name is not on its edge"
  }
}

# Check that every rail and slice pin reaches the grid
check_supplies

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
