# Slack of the paths that a metal-only change makes

source [file join [file dirname [info script]] flat_load.tcl]
time_inputs_one_by_one

# Time each endpoint that the change reconnects in every slice
set side [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set result [open $::env(RESULT) w]
foreach endpoint $::env(ENDPOINTS) {
  set pins [get_pins -quiet [lmap slice $slices {string cat $slice / $endpoint}]]
  if {[llength $pins] != [llength $slices]} {
    error "eco paths: $endpoint found in [llength $pins] of [llength $slices] slices"
  }
  foreach pin $pins {
    set path [find_timing_paths -path_delay $side -to $pin]
    if {[llength $path] == 0} {
      error "eco paths: no $::env(CHECK) path to [get_full_name $pin]"
    }
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "eco paths: %s %s %.1f ps from %s" $::env(CHECK) [get_full_name $pin] $slack $start]
    puts $result [list [get_full_name $pin] $slack $start]
  }
  report_checks -path_delay $side -to $pins -digits 1 >> $::env(RESULT).rpt
}
close $result
