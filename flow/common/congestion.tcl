# Congestion map at global route

# Take the macros' obstructions on the layer under the top routing layer out of their LEFs
# This router also closes a layer that lies between a macro's obstruction and
# the top routing layer (M7 over the slices), which the flow's router keeps
# open. The obstructions are put back below as full region adjustments, which
# leave the layer above open.
regexp {^(\D+)(\d+)$} [lindex [split $::env(LAYERS) -] end] -> prefix top_number
set capped_layer $prefix[expr {$top_number - 1}]
set capped_boxes [dict create]
set lefs {}
foreach lef $::env(MACRO_LEFS) {
  set copy [file join $::env(TABLE_DIR) [file tail $lef]]
  set input [open $lef]
  set output [open $copy w]
  set macro ""
  set layer ""
  set in_obstruction 0
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    switch -- $keyword {
      MACRO { set macro [lindex $words 1] }
      OBS { set in_obstruction 1 }
      LAYER { set layer [lindex $words 1] }
      END {
        set in_obstruction 0
        set layer ""
      }
    }
    if {$in_obstruction && $layer eq $capped_layer} {
      if {$keyword eq "RECT"} {
        dict lappend capped_boxes $macro [lrange [regexp -all -inline {\-?[\d.]+} $line] end-3 end]
      } elseif {$keyword ne "LAYER"} {
        error "$lef: $macro obstruction on $capped_layer not a rectangle: $line"
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  lappend lefs $copy
}
set ::env(MACRO_LEFS) $lefs

source [file join [file dirname [info script]] read_layout.tcl]
set_thread_count $::env(THREADS)

# Place a box of a macro in the die, in microns
proc placed_box {inst x1 y1 x2 y2} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "macro [$inst getName] turned $orient"
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# Close that layer over the placed macros by capacity
set regions 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $capped_boxes $master]} {
    continue
  }
  foreach box [dict get $capped_boxes $master] {
    set_global_routing_region_adjustment [placed_box $inst {*}$box] -layer $capped_layer -adjustment 1.0
    incr regions
  }
}
puts "congestion: $capped_layer closed over macros by $regions region adjustments"

# Route globally on the level's layers with its adjustment
# The map is this router's estimate on the placed cells and the clock tree, not
# the flow's own routes, so it shows where demand meets capacity.
set_routing_layers -signal $::env(LAYERS)
set_global_routing_layer_adjustment $::env(LAYERS) $::env(ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 -verbose

# Write each requested layer's map
# A name that is no routing layer would silently give the map of all layers.
foreach layer $::env(MAP_LAYERS) {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] == 0} {
    error "no routing layer $layer to map"
  }
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(TABLE_DIR)/$layer.csv
}
