# Flat design with parasitics

source [file join $::env(FLOW_DIR) common setup.tcl]
set corner $::env(CORNER)
set slice_master ems_slice

# Read both levels' netlists and link the top through the slices
read_platform_liberty $corner
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier ems_top
puts "flat: linked [llength [get_cells -hierarchical *]] instances at $corner"

# Read the top's parasitics, then the slice's for each of its copies
read_spef $::env(TOP_SPEF)
set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_master" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "expected four $slice_master instances, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
puts "flat: parasitics of the top and of [join $slices {, }]"

# Count drivers without parasitics that have loads, and drivers with only part of them
# A driver with no load, such as a tie cell or an unused port bit, has nothing to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of unannotated drivers in: [string range $annotation 0 200]"
}
set unannotated {}
set section none
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match {Found * partially unannotated drivers*} $name]} {
    set section partial
    continue
  } elseif {[string match {Found * unannotated drivers*} $name]} {
    set section none
    continue
  } elseif {$name eq "" || $section eq "none" && [string match {*parasitics*} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "unannotated driver not found: $name"
  }
  if {$section eq "partial"} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend unannotated $name
  }
}
puts "flat: $listed drivers without parasitics and $partial with only part of them, [llength $unannotated] of all these with loads"
foreach name [lrange $unannotated 0 9] {
  puts "flat: no full parasitics on $name"
}

# Read the mode's constraints behind a built tree
# clock_tree_built tells the port budget helper to refer the ports to the mean register clock
# arrival, as sign-off does on a routed layout. Flat, that mean takes in the slices' registers
# too, so the top's ports are timed against a later clock edge than in the top's own sign-off.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "flat: constraints $::env(SDC)"
