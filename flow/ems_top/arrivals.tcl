# Top clock arrivals and timed stages

# Open a stage behind the built tree at both corners, timed by the constraints
proc load_clocked_stage {odb} {
  load_stage_corners $odb {slow fast}
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_layout_context
  set_wire_rc -clock -layer M5
}

# Read a slice view's clock insertion delay at a clock slew
# The view gives the rising insertion, late (max) or early (min), as a
# table over the clock pin's slew, which is interpolated here.
proc slice_insertion {lib_file slew {side max}} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set at [string first "timing_type : ${side}_clock_tree_path;" $text]
  if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values]} {
    error "no ${side}_clock_tree_path in $lib_file"
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> slews]} {
    error "no index of $template in $lib_file"
  }
  set slews [split $slews ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews $i-1]
  set high [lindex $slews $i]
  set share [expr {($slew - $low) / double($high - $low)}]
  return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
}

# Slew at a slice clock pin
proc clock_pin_slew {pin} {
  return [get_property $pin slew_max]
}

# Late clk arrival at a pin at one corner
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's own registers, slices left out
proc own_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Report clock arrivals and the skew over both levels
# A slice register is taken at its clock port's arrival plus the slice's
# insertion from the view of the same corner.
proc report_level_arrivals {report_file} {
  set block [ord::get_db_block]
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slice_pins [get_pins [$inst getName]/clk]
    }
  }
  set register_pins [own_clock_pins clk]
  set report [open $report_file w]
  puts $report [format "%-6s %-16s %9s %15s %15s" corner sink arrival "insertion" "registers"]
  foreach corner {slow fast} {
    set sinks {}
    foreach pin $slice_pins {
      set lib_file [lindex $::block_views 0]_$corner.lib
      set early [slice_insertion $lib_file [clock_pin_slew $pin] min]
      set late [slice_insertion $lib_file [clock_pin_slew $pin] max]
      set arrival [late_arrival $pin $corner]
      lappend sinks [expr {$arrival + $late}]
      puts $report [format "%-6s %-16s %9.1f %7.1f-%-7.1f %7.1f-%-7.1f" $corner [get_full_name $pin] $arrival \
        $early $late [expr {$arrival + $early}] [expr {$arrival + $late}]]
    }
    set arrivals [lmap pin $register_pins {late_arrival $pin $corner}]
    puts $report [format "%-6s %-16s %9.1f %9s %9s  (min %.1f, max %.1f, %d registers)" $corner "top registers" \
      [mean $arrivals] - - [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    set sinks [concat $sinks $arrivals]
    puts $report [format "%-6s skew over both levels %.1f ps, latest sink %.1f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}] [tcl::mathfunc::max {*}$sinks]]
  }
  close $report
  puts [exec cat $report_file]
}

# Print the worst setup and hold slack of each corner
proc report_worst_slacks {} {
  foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      puts [format "Worst %-5s at %-4s %8.1f ps" $label $corner [get_property $path slack]]
    }
  }
}
