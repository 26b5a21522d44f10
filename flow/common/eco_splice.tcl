# Metal-only ECO: splice the new wiring into the database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/eco_wires.tcl
set results $::env(RESULTS_DIR)
source $results/eco_nets.tcl
source $results/eco_wiring.tcl

load_stage $results/eco_patched.odb ""
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Replace the wire of each changed net with the routed one
dict for {net_name shapes} $eco_wiring {
  eco_write_wire [$block findNet $net_name] $shapes
}
dict for {net_name kept} $eco_kept {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && $kept} {
    $net setDoNotTouch 1
  }
}

# Take off what led only to the pins that left each net
set log [open $results/eco_changes.log a]
dict for {net_name pieces} $eco_cuts {
  set net [$block findNet $net_name]
  foreach piece $pieces {
    lassign $piece pin_name target cut
    set removed [eco_prune $net [eco_boxes $cut] $eco_layers]
    puts $log "net $net_name at $pin_name: [llength $removed] dead shapes taken off after routing"
  }
}
close $log

# Check that no layer outside the change differs
# The changed nets' shapes are compared as one set per layer, so a shape that
# only passes from one changed net to another counts as unchanged.
set before {}
set after {}
dict for {net_name layers} $eco_base_boxes {
  dict for {layer boxes} $layers {
    dict lappend before $layer {*}$boxes
  }
}
foreach net_name $eco_nets {
  dict for {layer boxes} [eco_layer_boxes [$block findNet $net_name]] {
    dict lappend after $layer {*}$boxes
  }
}
set report [open $results/eco_layers.rpt w]
set outside 0
foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set was [eco_joined [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]]
  set now [eco_joined [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]]
  set gone [lmap box $was {expr {$box in $now ? [continue] : $box}}]
  set new [lmap box $now {expr {$box in $was ? [continue] : $box}}]
  set declared [expr {$layer in $eco_layers}]
  puts $report [format "%-4s %-8s %4d shapes before, %4d after, %3d gone, %3d new" $layer \
    [expr {$declared ? "declared" : "frozen"}] [llength $was] [llength $now] [llength $gone] [llength $new]]
  if {!$declared && [llength $gone] + [llength $new] > 0} {
    puts "ECO: $layer is outside the change, but [llength $gone] shapes left it and [llength $new] came"
    incr outside
  }
}
close $report
if {$outside > 0} {
  error "ECO: wiring changed on $outside layers outside the change, see $results/eco_layers.rpt"
}
puts "ECO: every layer outside [join $eco_layers { }] is as it was"

# Check the wiring of the whole level against the base
# Faults that the base has already, such as the open ends of the revision
# stubs, may stay, but the change may add none.
lassign [count_routing_faults $results/7_eco.drc.rpt] wiring_faults violations
puts "Routed: $wiring_faults wiring faults, $violations router violations"
set added [lmap violation [eco_violations $results/7_eco.drc.rpt] {
  expr {$violation in $eco_base_violations ? [continue] : $violation}
}]
foreach violation [lrange $added 0 19] {
  puts "ECO: new violation $violation"
}
if {$wiring_faults > $eco_base_faults || [llength $added] > 0} {
  error "ECO: the change adds routing faults, see $results/7_eco.drc.rpt"
}
puts "ECO: no routing fault beyond the base's $eco_base_faults wiring faults and [llength $eco_base_violations] violations"

write_db $results/7_eco.odb
write_def $results/7_eco.def
