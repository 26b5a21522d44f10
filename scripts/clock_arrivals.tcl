# Clock arrivals at every sink of both levels

source [file join [file dirname [info script]] flat_load.tcl]
set tree_clock $::env(CLOCK)
set port_clocks $::env(PORT_CLOCKS)
set shift_ports $::env(SHIFT_PORTS)
set sram_master $::env(SRAM_MASTER)
set sram_clock_pins $::env(SRAM_CLOCK_PINS)
set slice_other_ports $::env(SLICE_OTHER_PORTS)
set result [open $::env(RESULT) w]

# Write the early and late rise arrival of one clock at one pin
proc write_arrival {result clock kind group pin} {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rise arrival of $clock at $name: $text"
  }
  puts $result "$clock $kind $group $name $early $late"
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

# Collect the register clock pins of one clock by instance, macros left out
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne $::sram_master} {
      dict set pins [get_full_name $cell] $pin
    }
  }
  return $pins
}

# Clock pins
foreach clock [lsort -unique [concat $tree_clock $port_clocks]] {
  write_arrival $result $clock source top [get_ports $clock]
}

# Slice clock ports, at the cells that each port drives inside its slice
foreach slice $slices {
  set net [get_nets $slice/$tree_clock]
  set loads 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match $slice/* [get_full_name $pin]] && ![sta::Pin_is_hierarchical $pin]} {
      write_arrival $result $tree_clock port $slice $pin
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
  foreach pin_name $sram_clock_pins {
    write_arrival $result $tree_clock sram [level_of $name] [get_pins $name/$pin_name]
  }
}
puts "arrivals: [llength $srams] SRAMs"

# Register clock pins of every clock
foreach clock [lsort -unique [concat $tree_clock $port_clocks]] {
  set registers($clock) [register_pins $clock]
  dict for {name pin} $registers($clock) {
    write_arrival $result $clock register [level_of $name] $pin
  }
  puts "arrivals: [dict size $registers($clock)] registers on $clock"
}

# Port registers, which start or end the paths of the ports budgeted on each clock
# Scan ports carry data only in shift, so they are left out of the functional latency.
foreach clock $port_clocks {
  if {![dict exists $budget_ports $clock]} {
    error "no port budgeted on $clock"
  }
  set names {}
  foreach name [dict keys [dict get $budget_ports $clock]] {
    if {![string match $shift_ports $name]} {
      lappend names $name
    }
  }
  set port_registers {}
  foreach {direction side} {input -from output -to} {
    set ports [get_ports -quiet -filter "direction == $direction" $names]
    if {[llength $ports] == 0} {
      continue
    }
    set paths [find_timing_paths $side $ports -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [expr {$direction eq "input" ? [$path endpoint] : [$path startpoint]}]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      if {[dict exists $registers($clock) $cell]} {
        dict set port_registers $cell 1
      }
    }
    puts $result "$clock ports $direction [llength $ports]"
  }
  foreach cell [dict keys $port_registers] {
    write_arrival $result $clock portreg [level_of $cell] [dict get $registers($clock) $cell]
  }
  puts "arrivals: [dict size $port_registers] port registers of [llength $names] ports on $clock"
}

# Port registers of each slice, which start or end a path through its data ports
# Paths out of a slice are taken up to 100 per endpoint in the top, so that a
# register behind a worse one on the same endpoint is found too.
set top_clock_pins [dict values [dict filter $registers($tree_clock) script {name pin} {
  expr {[level_of $name] eq "top"}
}]]
foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set other 0
    foreach pattern $slice_other_ports {
      if {[string match $pattern $port]} {
        set other 1
      }
    }
    if {$other} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "no data ports on $slice"
  }
  set port_registers {}
  foreach {pins side} [list $inputs endpoint $outputs startpoint] {
    set paths [find_timing_paths -through $pins -group_path_count 1000000 -endpoint_path_count 100 \
      -unique_paths_to_endpoint]
    foreach path $paths {
      set cell [get_full_name [[$path $side] instance]]
      if {[string match $slice/* $cell] && [dict exists $registers($tree_clock) $cell]} {
        dict set port_registers $cell 1
      }
    }
  }
  puts $result "$tree_clock dataports $slice [llength $inputs] [llength $outputs]"
  foreach cell [dict keys $port_registers] {
    write_arrival $result $tree_clock sliceport $slice [dict get $registers($tree_clock) $cell]
  }

  # Find the worst hold from the top's registers into the slice
  set paths [find_timing_paths -path_delay min -from $top_clock_pins -through $inputs -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path from the top's registers into $slice"
  }
  set path [lindex $paths 0]
  puts $result [format "%s hold %s %s %s %.3f" $tree_clock $slice [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  puts "arrivals: [dict size $port_registers] port registers of [llength $inputs] inputs and [llength $outputs] outputs of $slice"
}
close $result
