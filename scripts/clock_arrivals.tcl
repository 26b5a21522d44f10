# Clock arrivals at every sink of both levels

source [file join [file dirname [info script]] flat_load.tcl]
set clock [get_clocks $::env(CLOCK)]
set sram_master fakeregfile_128x64
set result [open $::env(RESULT) w]

# Write the early and late rise arrival at one pin
proc write_arrival {result kind group pin} {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($::env(CLOCK) ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rise arrival of $::env(CLOCK) at $name: $text"
  }
  puts $result "$kind $group $name $early $late"
}

# Find the level that an instance belongs to
proc level_of {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# Clock pin
write_arrival $result source top [get_ports $::env(CLOCK)]

# Slice clock ports, at the cells that each port drives inside its slice
foreach slice $slices {
  set net [get_nets $slice/$::env(CLOCK)]
  set loads 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match $slice/* [get_full_name $pin]] && ![sta::Pin_is_hierarchical $pin]} {
      write_arrival $result port $slice $pin
      incr loads
    }
  }
  if {$loads == 0} {
    error "no cell on the clock port of $slice"
  }
}
puts "arrivals: slice clock ports"

# SRAM clock pins
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
foreach sram $srams {
  set name [get_full_name $sram]
  foreach pin_name {rclk wclk} {
    write_arrival $result sram [level_of $name] [get_pins $name/$pin_name]
  }
}
puts "arrivals: [llength $srams] SRAMs"

# Register clock pins, macros left out
set registers 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
    continue
  }
  write_arrival $result register [level_of [get_full_name $pin]] $pin
  incr registers
}
puts "arrivals: $registers registers"
close $result
