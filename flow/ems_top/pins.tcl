# Top pin plan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die_top [[$block getDieArea] yMax]

# Convert microns to database units and back
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
proc to_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Find the pin span over the spine
source $flow_dir/ems_top/spine.tcl
lassign [spine_edges] spine_left spine_right
set span_left [expr {[to_microns $spine_left] + $pin_span_margin}]
set span_right [expr {[to_microns $spine_right] - $pin_span_margin}]
set trunk_x [to_microns [expr {($spine_left + $spine_right) / 2}]]

# Keep the pins off the strap tracks
# A pin on a strap's track would meet the strap or its vias, or have no
# straight way into the core, so every M5 and M7 strap that comes within
# strap_reach of the north or south edge is kept clear by a margin on every
# pin layer.
set excluded {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M5 M7}} {
        continue
      }
      if {[to_microns [$wire yMin]] > $strap_reach && [to_microns [$wire yMax]] < [to_microns $die_top] - $strap_reach} {
        continue
      }
      lappend excluded [list [expr {[to_microns [$wire xMin]] - $strap_margin}] \
        [expr {[to_microns [$wire xMax]] + $strap_margin}]]
    }
  }
}
set excluded [lsort -unique $excluded]

# Tell whether a shape from left to right stays clear of the straps
proc clear_of_straps {left right} {
  foreach interval $::excluded {
    lassign $interval from to
    if {$left < $to && $right > $from} {
      return 0
    }
  }
  return 1
}

# Size a pin
# Signal pins take the layer's minimum width, and every pin the length that
# meets the layer's minimum area, at least twice its width.
proc pin_size {layer_name {width {}}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$width eq ""} {
    set width [to_microns [$layer getWidth]]
  }
  set area [expr {[$layer getArea] / pow([[ord::get_db_block] getDefUnits], 2)}]
  set length [expr {max(2.0 * $width, $area / $width)}]
  set grid 0.002
  set length [expr {ceil($length / $grid - 1e-6) * $grid}]
  return [list $width $length]
}

# List each layer's places clear of the straps, two tracks apart
set places {}
set pitches {}
foreach layer_name [lsort -unique [concat $north_pin_layers $south_pin_layers]] {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridX]
  set pitch [to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  dict set pitches $layer_name $pitch
  set half_width [expr {[lindex [pin_size $layer_name] 0] / 2}]
  set last -1e9
  set count 0
  foreach track $tracks {
    set x [to_microns $track]
    if {$x - $half_width < $span_left || $x + $half_width > $span_right} {
      continue
    }
    if {$x - $last < 2 * $pitch - 1e-6 || ![clear_of_straps [expr {$x - $half_width}] [expr {$x + $half_width}]]} {
      continue
    }
    lappend places [list $x $layer_name]
    set last $x
    incr count
  }
  puts [format "Pin places: %d on %s" $count $layer_name]
}
set places [lsort -real -index 0 $places]
puts [format "Pin places: %d over %.3f to %.3f um, %d strap intervals kept clear" \
  [llength $places] $span_left $span_right [llength $excluded]]

# Expand a group into its ports in bit order
# A bus is named whole or as name[first:last].
proc group_ports {group} {
  set names {}
  foreach entry [dict get $::pin_groups $group] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[llength [get_ports -quiet $entry]] == 1} {
      lappend names $entry
    } else {
      set bits [lmap port [get_ports -quiet "$entry\[*\]"] {
        regexp {\[(\d+)\]$} [get_full_name $port] -> bit
        set bit
      }]
      if {[llength $bits] == 0} {
        error "pin group $group names $entry, which is no port"
      }
      foreach bit [lsort -integer $bits] {
        lappend names "$entry\[$bit\]"
      }
    }
  }
  return $names
}

# Place one pin on its edge
proc place_one {name edge x layer_name {width {}}} {
  lassign [pin_size $layer_name $width] width length
  set y [expr {$edge eq "north" ? [to_microns $::die_top] - $length / 2 : $length / 2}]
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $length]
}

# Place the groups of one edge over a list of places
# The spare places are shared out between the gaps before, between and after
# the groups. A clock pin takes the next M7 place and keeps clock_pin_clearance
# M7 tracks free on each side.
set plan_rows {}
proc place_groups {edge groups edge_places} {
  set needed 0
  foreach group $groups {
    incr needed [llength [group_ports $group]]
  }
  set spare [expr {[llength $edge_places] - $needed}]
  if {$spare < 0} {
    error "pin plan: the $edge groups [join $groups {, }] need $needed places, and only [llength $edge_places] are free"
  }
  set m7_pitch [dict get $::pitches M7]
  set clearance [expr {($::clock_pin_clearance - 0.5) * $m7_pitch}]
  set m7_free_until -1e9
  set last_m7 -1e9
  set index 0
  set gaps [expr {[llength $groups] + 1}]
  for {set number 0} {$number < [llength $groups]} {incr number} {
    set group [lindex $groups $number]
    incr index [expr {$spare * ($number + 1) / $gaps - $spare * $number / $gaps}]
    set xs {}
    set layers {}
    foreach name [group_ports $group] {
      set clock [expr {$name in $::clock_pins}]
      while 1 {
        if {$index >= [llength $edge_places]} {
          error "pin plan: $name of group $group does not fit the $edge edge"
        }
        lassign [lindex $edge_places $index] x layer_name
        incr index
        if {$layer_name ne "M7"} {
          if {!$clock} {
            break
          }
        } elseif {$x >= $m7_free_until && (!$clock || $x - $last_m7 >= $clearance)} {
          break
        }
      }
      if {$clock} {
        place_one $name $edge $x M7 $::clock_pin_width
        set m7_free_until [expr {$x + $clearance}]
      } else {
        place_one $name $edge $x $layer_name
      }
      if {$layer_name eq "M7"} {
        set last_m7 $x
      }
      lappend xs $x
      lappend layers $layer_name
    }
    lappend ::plan_rows [list $group $edge [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [lsort -unique $layers] [llength $xs]]
  }
}

# Place clk on the M7 track nearest the trunk that is clear of the straps
set clock_x {}
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
foreach track [$m7_grid getGridX] {
  set x [to_microns $track]
  if {![clear_of_straps [expr {$x - $clock_pin_width / 2}] [expr {$x + $clock_pin_width / 2}]]} {
    continue
  }
  if {$clock_x eq "" || abs($x - $trunk_x) < abs($clock_x - $trunk_x)} {
    set clock_x $x
  }
}
place_one clk north $clock_x M7 $clock_pin_width
puts [format "Pin plan: clk on M7 at %.3f um, %.3f um from the trunk at %.3f um" \
  $clock_x [expr {$clock_x - $trunk_x}] $trunk_x]

# Place the north groups on either side of clk and the south groups across the span
set clock_index [lsearch -exact $north_pin_plan clk]
set clearance [expr {($clock_pin_clearance - 0.5) * [dict get $pitches M7]}]
set west_places {}
set east_places {}
foreach place $places {
  lassign $place x layer_name
  if {$layer_name eq "M7" && abs($x - $clock_x) < $clearance} {
    continue
  }
  if {$x < $clock_x} {
    lappend west_places $place
  } else {
    lappend east_places $place
  }
}
puts "Pin places: [llength $west_places] west and [llength $east_places] east of clk on the north edge"
place_groups north [lrange $north_pin_plan 0 [expr {$clock_index - 1}]] $west_places
place_groups north [lrange $north_pin_plan [expr {$clock_index + 1}] end] $east_places
place_groups south $south_pin_plan $places

# Report the plan as placed
set handle [open $results/2_pdn.pins.rpt w]
puts $handle [format "%-12s %-6s %9s %9s  %-10s %5s" group edge from to layers pins]
puts $handle [format "%-12s %-6s %9.3f %9.3f  %-10s %5d" clk north $clock_x $clock_x M7 1]
foreach row [lsort -index 2 -real [lsort -index 1 $plan_rows]] {
  lassign $row group edge from to layers count
  puts $handle [format "%-12s %-6s %9.3f %9.3f  %-10s %5d" $group $edge $from $to [join $layers ,] $count]
}
close $handle
puts "Pin plan: [llength $plan_rows] groups and clk placed, see 2_pdn.pins.rpt"
