# Clock latency of one level at one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)

load_stage $::env(FINAL_DIR)/$top_module.odb $corner
read_spef $::env(SPEF)

# Time the built tree as the timing view does, without port drivers
set ::clock_tree_built 1
read_checked_sdc $::env(SDC) {set_driving_cell}

# Write the mean register arrival of every clock
# The port delays of the constraints refer to this arrival, and the timing
# view's arcs to an ideal edge at the clock pin, so a user needs the difference.
set note [open $::env(NOTE) w]
puts $note "# Clock latency of $top_module at the $corner corner, written by flow/common/clock_latency.tcl"
puts $note "# Mean arrival at the level's registers, midway between early and late, after an ideal edge at the clock pin."
puts $note "# The port budgets of the constraints refer to this arrival."
puts $note [format "%-10s %s" clock latency_ps]
foreach clock [all_clocks] {
  set latency [mean_clock_arrival [get_name $clock]]
  puts $note [format "%-10s %.1f" [get_name $clock] $latency]
  puts [format "latency: %s %s %.1f ps" $top_module [get_name $clock] $latency]
}
close $note
