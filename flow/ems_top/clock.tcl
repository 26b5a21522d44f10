# Top clock trees and timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_top/settings.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/ems_top/arrivals.tcl
set results $::env(RESULTS_DIR)

load_stage_corners $results/5_scan.odb {slow fast}
read_checked_sdc $::env(SDC)
set_layout_context
set block [ord::get_db_block]

# Price clock wires on the spine's vertical layer
# The platform's clock wire value assumes thin layers, about three times
# the resistance of M5, and would call for far more buffers.
set_wire_rc -clock -layer M5

# Find a pin of a cell by its library name
proc pin_of {cell port} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $port"]
}

# Convert database units to microns
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Find the spine, the pair channel and the keep-out
set die_middle [microns [expr {[[$block getDieArea] xMax] / 2}]]
set spine_left 0
set spine_right 1e9
set channel_bottom 0
set channel_top 1e9
set slice_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend slice_insts $inst
  set box [$inst getBBox]
  if {[microns [$box xMax]] < $die_middle} {
    set spine_left [expr {max($spine_left, [microns [$box xMax]])}]
  } else {
    set spine_right [expr {min($spine_right, [microns [$box xMin]])}]
  }
}
foreach inst $slice_insts {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$pin_y < [microns [[$block getDieArea] yMax]] / 2} {
    set channel_bottom [expr {max($channel_bottom, [microns [$box yMax]])}]
  } else {
    set channel_top [expr {min($channel_top, [microns [$box yMin]])}]
  }
}
set spine_x [expr {($spine_left + $spine_right) / 2}]
set root_y [expr {($channel_bottom + $channel_top) / 2}]
set keepout_box [[lindex [$block getBlockages] 0] getBBox]
set keepout_top [microns [$keepout_box yMax]]
set keepout_middle [microns [expr {([$keepout_box yMin] + [$keepout_box yMax]) / 2}]]
puts [format "Clock plan: spine %.2f to %.2f, root at (%.2f, %.2f), keep-out top %.2f" \
  $spine_left $spine_right $spine_x $root_y $keepout_top]

# Buffer the clock from the pin down the spine to the root
# The trunk buffers stand at most trunk_step apart on the spine's centre
# line, and the last is the root in the pair channel.
set trunk_cell BUFx12f_ASAP7_75t_SL
set branch_cell BUFx12f_ASAP7_75t_SL
set trunk_step 70.0
set clock_port_net [get_nets -of_objects [get_ports clk]]
set trunk_top [expr {[microns [[$block getDieArea] yMax]] - 3.0}]
set trunk_count [expr {int(ceil(($trunk_top - $root_y) / $trunk_step))}]
set trunk_cells {}
set net $clock_port_net
for {set i 0} {$i <= $trunk_count} {incr i} {
  set y [expr {$trunk_top - $i * ($trunk_top - $root_y) / $trunk_count}]
  set name [expr {$i == $trunk_count ? "clk_root" : "clk_trunk_$i"}]
  set cell [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $spine_x $y] \
    -buffer_name $name -net_name ${name}_net]
  lappend trunk_cells $cell
  set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
}
set root_net $net
puts "Clock trunk: [llength $trunk_cells] buffers from the pin to the root"

# Build the four slice branches
# Each branch has a split and a port buffer. The south split stands just
# above the keep-out and its branches pass it on either side, and the north
# branches mirror them about the pair channel. The clock cells are SLVT like
# the slices' own trees, so that both levels' arrivals move alike from SS to
# FF. An LVT tree at the top spread 5 ps more between the corners than the
# slices did. The split and port buffers and the top head are LVT instead,
# so that the routed stage can trim each branch either way by their
# threshold voltage alone, without a new wire.
set tuned_cell BUFx12f_ASAP7_75t_L
# Mirror a height about the pair channel
proc mirror_y {y} {
  return [expr {2 * $::root_y - $y}]
}
set south_split_y [expr {$keepout_top + 3.0}]
set branch_x(west) [expr {$spine_left + 2.5}]
set branch_x(east) [expr {$spine_right - 2.5}]
set port_buffers {}
foreach inst $slice_insts {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set pin_x [microns [$pin_box xMin]]
  set side [expr {$pin_x < $spine_x ? "west" : "east"}]
  set half [expr {$pin_y < $root_y ? "south" : "north"}]
  set name clk_${half}_${side}
  set port_buffer [insert_buffer -buffer_cell $tuned_cell -load_pins [get_pins [$inst getName]/clk] \
    -location [list $branch_x($side) $pin_y] -buffer_name ${name}_port -net_name ${name}_port_net]
  dict lappend branch_heads $half [get_pins [get_full_name $port_buffer]/A]
  dict set port_buffers [$inst getName] $port_buffer
  lappend trunk_cells $port_buffer
}
foreach half {north south} {
  set y [expr {$half eq "south" ? $south_split_y : [mirror_y $south_split_y]}]
  lappend trunk_cells [insert_buffer -buffer_cell $tuned_cell -load_pins [dict get $branch_heads $half] \
    -location [list $spine_x $y] -buffer_name clk_${half}_split -net_name clk_${half}_split_net]
}

# Hang the top's own sinks on heads behind one top head
# The clock gates and the ungated registers each get one head for each half
# of the spine, so that delay can be added to either. A single gate head in
# the pair channel left the tree builder a 250 um span of gates to balance,
# which it did with one level more in some layouts (40 ps). The top head sits
# beside the root in the pair channel, and the delay that balances the top
# against the slices goes between the root and the top head.
set own_sinks [get_pins -of_objects $root_net -filter "direction == input"]
set own_sinks [lmap pin $own_sinks {
  if {[string match clk_* [get_full_name [get_cells -of_objects $pin]]]} continue
  set pin
}]
set top_head [insert_buffer -buffer_cell $tuned_cell -load_pins $own_sinks \
  -location [list [expr {$spine_x - 4.0}] $root_y] -buffer_name clk_top_head -net_name clk_top_head_net]
lappend trunk_cells $top_head
set gate_pins {}
set register_pins {}
foreach pin $own_sinks {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}
# Put a head in front of the given sinks
proc head_for {pins name x y} {
  set head [insert_buffer -buffer_cell $::branch_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  lappend ::trunk_cells $head
  puts [format "Head %s: %d sinks, at y %.1f" $name [llength $pins] $y]
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $head]/Y]]]
}
set head_nets {}
foreach {kind sinks x} [list gate $gate_pins [expr {$spine_x + 4.0}] register $register_pins $spine_x] {
  foreach half {north south} {
    set pins {}
    set sum_y 0.0
    foreach pin $sinks {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set y [microns [lindex [$inst getLocation] 1]]
      if {($y >= $root_y) == ($half eq "north")} {
        lappend pins $pin
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $pins] > 0} {
      lappend head_nets [head_for $pins clk_${kind}_$half $x [expr {$sum_y / [llength $pins]}]]
    }
  }
}

# Build the trees below the heads, behind the clock gates and for cfg_clk
# The gates' own nets are listed, because a tree is built only on the nets
# named here and the trunk above stays as placed.
set gated_nets {}
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  lappend gated_nets [get_full_name [get_nets -of_objects [pin_of $inst GCLK]]]
}
set config_net [get_full_name [get_nets -of_objects [get_ports cfg_clk]]]
build_clock_tree 20 -clk_nets [concat $head_nets $gated_nets [list $config_net]] \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
puts "Clock gates: [llength $gated_nets] gated nets built"

# Legalize the trunk and the trees
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the clock pins of the slices and of the top's registers
set slice_clock_pins [lmap inst $slice_insts {get_pins [$inst getName]/clk}]
set register_clock_pins [own_clock_pins clk]

# Group the top's registers by the gate or head that clocks them
# The group's insertion point is the gate's clock pin or the head's input.
proc clock_group {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [pin_of $cell CLK]
    }
    if {[string match clk_register_* [get_full_name $cell]]} {
      return [pin_of $cell A]
    }
    set net [get_nets -of_objects [pin_of $cell A]]
  }
}
set groups {}
foreach pin $register_clock_pins {
  dict lappend groups [clock_group $pin] $pin
}
puts "Clock groups: [dict size $groups]"

# Read the slices' late insertion at the slow corner
proc slow_insertion {} {
  set slews [lmap pin $::slice_clock_pins {clock_pin_slew $pin}]
  return [slice_insertion [lindex $::block_views 0]_slow.lib [mean $slews]]
}
puts [format "Slice insertion at the slow corner: %.1f ps" [slow_insertion]]

# Balance the groups against the latest one
# Each round adds one delay buffer at the insertion point of every group
# that is early by more than the tolerance. The latest group is taken once
# and then held as the target, and the tolerance is about half a buffer's
# delay, so that no group overtakes it by more.

# Insert a delay buffer in front of a pin
proc add_delay {pin name} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set location [lmap value [$inst getLocation] {microns $value}]
  set cell [insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location $location \
    -buffer_name $name -net_name ${name}_net]
  lappend ::trunk_cells $cell
}

# Measure each group's mean late arrival
proc group_arrivals {} {
  set arrivals {}
  dict for {point pins} $::groups {
    dict set arrivals $point [mean [lmap pin $pins {late_arrival $pin slow}]]
  }
  return $arrivals
}

set balance_tolerance 9.0
set delay_cell BUFx4f_ASAP7_75t_SL
set target [tcl::mathfunc::max {*}[dict values [group_arrivals]]]
for {set round 0} {$round < 30} {incr round} {
  set arrivals [group_arrivals]
  set values [dict values $arrivals]
  puts [format "Group round %d: %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  set added 0
  set index 0
  dict for {point arrival} $arrivals {
    if {$arrival < $target - $balance_tolerance} {
      add_delay $point clk_delay_group${index}_$round
      incr added
    }
    incr index
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Balance the top's registers against the slices' registers
# A slice register sees its clock port's arrival plus the slice's own
# insertion. The slices end between none and two tolerances ahead of the top,
# never behind it, because the top's tightest paths run from slice outputs to
# the eye stations and the scan outputs. A slice 7 ps behind the top left
# them 0.7 ps at the router's timer. Each round adds one buffer: ahead of the
# top head, or in each slice branch ahead of its port buffer. The slices are
# aimed clock_estimate_lead further ahead, because on routed wires, timed
# flat, the top's registers come out that much earlier against the slices
# than this estimate has them.
for {set round 0} {$round < 30} {incr round} {
  set port_arrival [mean [lmap pin $slice_clock_pins {late_arrival $pin slow}]]
  set slice_registers [expr {$port_arrival + [slow_insertion] + $clock_estimate_lead}]
  set top_registers [mean [lmap pin $register_clock_pins {late_arrival $pin slow}]]
  puts [format "Level round %d: slice ports %.1f, slice registers %.1f, top registers %.1f ps" \
    $round $port_arrival $slice_registers $top_registers]
  if {$slice_registers > $top_registers} {
    add_delay [pin_of $top_head A] clk_delay_top_$round
  } elseif {$top_registers > $slice_registers + 2 * $balance_tolerance} {
    dict for {slice port_buffer} $port_buffers {
      add_delay [pin_of $port_buffer A] clk_delay_${slice}_$round
    }
  } else {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Keep the trunk and branches as built
foreach cell $trunk_cells {
  set_dont_touch $cell
}
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]

# Time against the built tree
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing {slow fast} $results/6_cts.before_repair.rpt
report_worst_slacks

# Repair setup and hold at both corners, then hold in scan shift
repair_timing -setup -setup_margin 10

# Free the delay cells for hold repair
# The platform bars every xp67 cell, these among them, but a delay cell
# gives several times a buffer's delay in the same area, which keeps the
# hold cells that the zero minimum port delays need within their share.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
read_checked_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing {slow fast} $results/6_cts.timing.rpt
report_worst_slacks

# Report clock arrivals, the hold cells and the Vt mix
report_level_arrivals $results/6_cts.clock.rpt
report_cell_mix hold* $results/6_cts.cells.rpt

write_db $results/6_cts.odb
write_def $results/6_cts.def
