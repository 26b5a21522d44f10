# Metal-only ECO: reconnect the spares

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/eco_wires.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

load_stage $::env(START_ODB) ""
set block [ord::get_db_block]
set change [eco_read_change $::env(ECO_CHANGE) $::env(ECO_NAME)]

set name [dict get $change name]
set log [open $results/eco_changes.log w]
puts "ECO: change $name on [file tail $::env(START_ODB)], layers [dict get $change layers]"

# Count the faults that the base has already
lassign [count_routing_faults $results/eco_base.drc.rpt] base_faults base_violations
puts "ECO: the base has $base_faults wiring faults and $base_violations router violations"

# Resolve every move against the base
set moves {}
foreach move [dict get $change moves] {
  lassign $move kind pin_text net_text line
  if {[string first / $net_text] >= 0} {
    set target [[eco_find_pin $net_text] getNet]
    if {$target eq "NULL"} {
      error "ECO: line $line: $net_text is on no net"
    }
    set target [$target getName]
  } elseif {[eco_find net $net_text] ne "NULL"} {
    set target [[eco_find net $net_text] getName]
  } elseif {[string match ${name}_* $net_text]} {
    set target $net_text
  } else {
    error "ECO: line $line: no net $net_text, and a new net must begin with ${name}_"
  }
  set iterms [list [eco_find_pin $pin_text]]
  if {$kind eq "loads"} {
    set source [lindex $iterms 0]
    set iterms {}
    foreach iterm [[$source getNet] getITerms] {
      if {[$iterm isInputSignal] && !([[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI")} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] == 0} {
      error "ECO: line $line: $pin_text has no loads but scan inputs"
    }
  }
  foreach iterm $iterms {
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$old_name eq $target} {
      error "ECO: line $line: [eco_pin_name $iterm] is already on $target"
    }
    lappend moves [list $iterm $old_name $target]
  }
}

# Refuse a pin that moves twice
set pins [lmap move $moves {eco_pin_name [lindex $move 0]}]
if {[llength [lsort -unique $pins]] != [llength $pins]} {
  error "ECO: a pin moves twice"
}

# Note each net's pins, wire and dont_touch before the change
set changed {}
foreach move $moves {
  lassign $move iterm old target
  foreach net_name [list $old $target] {
    set net [$block findNet $net_name]
    if {$net_name ne "" && ![dict exists $changed $net_name]} {
      dict set changed $net_name [expr {$net eq "NULL" ? [dict create pins {} kept 0 boxes {}] \
        : [dict create pins [eco_net_pins $net] kept [$net isDoNotTouch] boxes [eco_layer_boxes $net]]}]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
  }
}

# Free the spares that the change uses
# The database refuses to disconnect a pin of a dont_touch instance.
set used {}
foreach move $moves {
  set inst [[lindex $move 0] getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend used [$inst getName]
  }
}
set used [lsort -unique $used]
foreach inst_name $used {
  puts $log "dont_touch cleared on $inst_name"
}
puts "ECO: dont_touch cleared on [llength $used] instances"

# Move each pin, noting where it was
set departed {}
foreach move $moves {
  lassign $move iterm old target
  set boxes [eco_pin_boxes $iterm]
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $target]
    puts $log "net new $target"
  }
  if {$old ne ""} {
    $iterm disconnect
    dict lappend departed $old [list [eco_pin_name $iterm] $target $boxes]
  }
  $iterm connect $net
  puts $log "pin [eco_pin_name $iterm] from [expr {$old eq {} ? {no net} : $old}] to $target"
}

# Give the wire of a net left without pins to the net its pins went to
dict for {old leaving} $departed {
  set net [$block findNet $old]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    continue
  }
  set targets [lsort -unique [lmap pin $leaving {lindex $pin 1}]]
  if {[llength $targets] != 1} {
    error "ECO: $old is left without pins, and its pins went to [join $targets {, }]"
  }
  set target [$block findNet [lindex $targets 0]]
  eco_write_wire $target [concat [eco_wire_shapes $target] [eco_wire_shapes $net]]
  puts $log "net $old left without pins, its wire joins [$target getName]"
  odb::dbNet_destroy $net
  dict unset departed $old
}

# Cut each net where a pin left it
set cuts {}
dict for {old leaving} $departed {
  set net [$block findNet $old]
  foreach pin $leaving {
    lassign $pin pin_name target boxes
    set cut [eco_cut $net $boxes]
    dict lappend cuts $old [list $pin_name $target $cut]
    puts $log "net $old cut at $pin_name: [llength $cut] shapes"
  }
}

# Let each pin take along the wire that touched it and nothing else of its old net
# That way into the pin was legal in the base, and the router starts from it.
dict for {old pieces} $cuts {
  set rest [eco_boxes [eco_wire_shapes [$block findNet $old]]]
  foreach piece $pieces {
    lassign $piece pin_name target cut
    set loose [lmap shape $cut {expr {[eco_touch [eco_shape_boxes $shape] $rest] ? [continue] : $shape}}]
    set taken [eco_reached $loose [eco_pin_boxes [eco_find_pin $pin_name]]]
    if {[llength $taken] > 0} {
      set target_net [$block findNet $target]
      eco_write_wire $target_net [concat [eco_wire_shapes $target_net] $taken]
      puts $log "net $target takes [llength $taken] shapes that led to $pin_name"
    }
  }
}

# Move the via of a driver that left onto the driver that came
# Where a net swaps one driver for another, as a tie pair does, the via that
# joined the old driver is set again where the net's wire crosses the new
# driver's pin or stub, on the same row, and nothing needs routing.
set placed {}
dict for {old pieces} $cuts {
  set net [$block findNet $old]
  foreach piece $pieces {
    lassign $piece pin_name target cut
    set vias [lmap shape $cut {expr {[lindex $shape 0] eq "via" ? $shape : [continue]}}]
    set arrived [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] && [eco_pin_name $iterm] ni [dict get $changed $old pins] ? $iterm : [continue]}
    }]
    if {[llength $vias] != 1 || [llength $arrived] != 1} {
      continue
    }
    lassign [lindex $vias 0] - via_name x y layer
    set driver [lindex $arrived 0]
    set shapes [eco_wire_shapes $net]
    set pin_boxes [eco_pin_boxes $driver]
    set lower [concat $pin_boxes [eco_boxes [eco_reached $shapes $pin_boxes]]]
    set upper [eco_boxes $shapes]
    set site [eco_via_site $via_name [list $x $y] $lower $upper]
    if {[llength $site] == 0} {
      puts $log "net $old: no site for $via_name over [eco_pin_name $driver], left to the router"
      continue
    }
    eco_write_wire $net [concat $shapes [list [list via $via_name {*}$site $layer]]]
    lappend placed $old
    puts $log "net $old: $via_name moved from $x $y to [join $site { }] onto [eco_pin_name $driver]"
  }
}

# Take off the wire that led only to the pins that left
dict for {old pieces} $cuts {
  set net [$block findNet $old]
  set removed {}
  foreach piece $pieces {
    lassign $piece pin_name target cut
    lappend removed {*}[eco_prune $net [eco_boxes $cut] [dict get $change layers]]
  }
  puts $log "net $old: [llength $removed] dead shapes taken off"
}

# Report the pins of every changed net, and which of them the router may change
# Besides the open nets, a net that lost pins is routed too where all its wire
# lies on the change's layers, so that the router can move it off the ways
# into pins that it gave up. A net whose via moved is complete and held, and a
# joined net without wire, such as an unused tie, has nothing to route.
set nets {}
set open {}
set routed {}
dict for {net_name info} $changed {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  lappend nets $net_name
  set joined [eco_connected $net]
  if {!$joined} {
    lappend open $net_name
  }
  set inside 1
  foreach layer [dict keys [eco_layer_boxes $net]] {
    if {$layer ni [dict get $change layers]} {
      set inside 0
    }
  }
  if {!$joined && !$inside} {
    error "ECO: $net_name needs new wire, and has wire on [join [dict keys [eco_layer_boxes $net]] { }], beyond the change's layers"
  }
  set wired [expr {[dict size [eco_layer_boxes $net]] > 0}]
  if {$net_name ni $placed && (!$joined || ([dict exists $cuts $net_name] && $inside && $wired))} {
    lappend routed $net_name
  }
  puts $log "net $net_name pins [llength [dict get $info pins]] -> [llength [eco_net_pins $net]],\
    [expr {$joined ? {joined} : {open}}][expr {$net_name in $routed ? {, routed} : {}}]"
}
puts "ECO: [llength $moves] pins moved, [llength $nets] nets changed, [llength $open] open, [llength $routed] routed"
close $log

# Write the patched database, its DEF and what the router needs
set handle [open $results/eco_nets.tcl w]
puts $handle "# generated by flow/common/eco_metal.tcl for change $name"
puts $handle [list set eco_layers [dict get $change layers]]
puts $handle [list set eco_nets $nets]
puts $handle [list set eco_open $open]
puts $handle [list set eco_routed $routed]
puts $handle [list set eco_base_faults $base_faults]
puts $handle [list set eco_base_violations [eco_violations $results/eco_base.drc.rpt]]
puts $handle [list set eco_cuts $cuts]
puts $handle [list set eco_kept [dict map {net_name info} $changed {dict get $info kept}]]
puts $handle [list set eco_base_boxes [dict map {net_name info} $changed {dict get $info boxes}]]
close $handle
write_db $results/eco_patched.odb
write_def $results/eco_patched.def
