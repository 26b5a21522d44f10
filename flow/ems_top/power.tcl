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

# Keep the ports off the strap tracks
# The north edge has about 465 ports, which need M3, M5 and M7 at two tracks
# apart in the spine. A port on a strap's track would touch the strap or its
# via stack where it meets the die edge, so every M5 and M7 strap that reaches
# the north or south edge is kept clear by a margin on every layer.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_top [[$block getDieArea] yMax]
set strap_margin 0.15
set excluded {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M5 M7}} {
        continue
      }
      if {[$wire yMin] > 0 && [$wire yMax] < $die_top} {
        continue
      }
      lappend excluded [format "%.3f-%.3f" [expr {[$wire xMin] / double($dbu) - $strap_margin}] \
        [expr {[$wire xMax] / double($dbu) + $strap_margin}]]
    }
  }
}
set exclusions {}
foreach interval [lsort -unique $excluded] {
  lappend exclusions -exclude top:$interval -exclude bottom:$interval
}

# Place the ports over the spine, two tracks apart
set slice_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set spine_left [tcl::mathfunc::max {*}[lmap box $slice_boxes {
  expr {[$box xMax] < $die_middle ? [$box xMax] : 0}
}]]
set spine_right [tcl::mathfunc::min {*}[lmap box $slice_boxes {
  expr {[$box xMin] > $die_middle ? [$box xMin] : [[$block getDieArea] xMax]}
}]]
set pin_span [format "%.3f-%.3f" [expr {$spine_left / double($dbu) + 0.5}] [expr {$spine_right / double($dbu) - 0.5}]]
set_io_pin_constraint -pin_names $north -region top:$pin_span
set_io_pin_constraint -pin_names $south -region bottom:$pin_span
place_pins -hor_layers M4 -ver_layers [lsort -unique [concat $north_pin_layers $south_pin_layers]] \
  -min_distance 2 -min_distance_in_tracks {*}$exclusions
puts "Ports: [llength $north] north, [llength $south] south over the spine $pin_span um, [llength $excluded] strap tracks kept clear"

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
