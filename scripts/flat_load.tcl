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

# Pick the spine register whose clock arrival is nearest the spine's mean
# The port budgets refer to the mean arrival at the top's own registers, which hold the ports,
# as in the top's sign-off. Flat, the port budget helper would take in the slices' registers too.
proc spine_reference {clock} {
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_slice* [get_full_name [$pin instance]]]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set arrivals $pin [expr {($early + $late) / 2}]
    }
  }
  if {![dict size $arrivals]} {
    error "no arrival at the spine's registers on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap {pin time} $arrivals {list [expr {abs($time - $mean)}] $pin}]] 0 1]
  puts [format "flat: ports on %s refer to %s, %.1f ps from the spine's mean of %.1f ps" \
    $clock [get_full_name $nearest] [expr {[dict get $arrivals $nearest] - $mean}] $mean]
  return $nearest
}

# Replace each port delay's reference pin with the spine's
# The ports so budgeted are kept by clock in budget_ports.
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_flat
  proc $command {args} [format {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      if {![info exists ::spine_pins($clock)]} {
        set ::spine_pins($clock) [spine_reference $clock]
      }
      lset args [expr {$at + 1}] $::spine_pins($clock)
      foreach port [lindex $args end] {
        dict set ::budget_ports $clock [get_full_name $port] 1
      }
    }
    %s_flat {*}$args
  } $command]
}

# Read the mode's constraints behind a built tree
set budget_ports {}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "flat: constraints $::env(SDC)"
