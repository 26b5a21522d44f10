# Slice clock lag, timed flat

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(FLOW_DIR) $flow_dir
source [file join [file dirname $flow_dir] scripts flat_load.tcl]

# Read the nominal rising arrival of clk at a clock pin
proc nominal_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Average the top's own registers
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    set sum [expr {$sum + [nominal_arrival $pin]}]
    incr count
  }
}
set result [open $::env(RESULT) w]
puts $result [format "top %.2f %d" [expr {$sum / $count}] $count]

# Average each slice's port registers
set handle [open $::env(PORT_REGISTERS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach slice $slices {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [nominal_arrival [get_pins $slice/$name/CLK]]}]
  }
  puts $result [format "%s %.2f %d" $slice [expr {$sum / [llength $names]}] [llength $names]]
}
close $result
puts [exec cat $::env(RESULT)]
