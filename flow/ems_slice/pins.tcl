# Slice port placement

# Ports sit on M4, which runs horizontal and so leaves the east edge straight
# toward the spine. M5 would run along the edge, and M6 holds the supply straps
# and pins.
set pin_tech_layer [[ord::get_db_tech] findLayer $pin_layer]
lassign [[$block findTrackGrid $pin_tech_layer] getGridPatternY 0] track_origin track_count track_step
set pin_track_pitch [expr {$track_step / double($dbu)}]
set pin_track_offset [expr {$track_origin / double($dbu)}]
set edge_x $core_width
set middle [expr {$core_height / 2.0}]

# Snap a height to the nearest pin track
proc pin_track {y} {
  global pin_track_pitch pin_track_offset
  return [expr {$pin_track_offset + round(($y - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

# Spread ports and buses in the given order from the top of a span down
proc place_port_group {ports y_top y_bottom} {
  global pin_layer pin_track_pitch edge_x
  set block [ord::get_db_block]
  set names {}
  foreach port $ports {
    set matched {}
    foreach bterm [$block getBTerms] {
      regsub {\[\d+\]$} [$bterm getName] {} base
      if {$base eq $port} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set tracks [expr {int(floor(($y_top - $y_bottom) / $pin_track_pitch / max(1, [llength $names] - 1)))}]
  if {[llength $names] > 1 && $tracks < 2} {
    error "[llength $names] ports do not fit between $y_bottom and $y_top um"
  }
  set y [pin_track [expr {($y_top + $y_bottom + ([llength $names] - 1) * $tracks * $pin_track_pitch) / 2.0}]]
  set y_first $y
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y - $tracks * $pin_track_pitch}]
  }
  puts [format "  %-40s %3d ports, %.3f um apart, %.2f to %.2f um" [lindex $ports 0] [llength $names] [expr {$tracks * $pin_track_pitch}] $y_first [expr {$y + $tracks * $pin_track_pitch}]]
}

puts "Ports on the $pin_edge edge, $pin_layer"

# Place rays, pixels and configuration in the upper half
place_port_group {ray_valid ray_ready ray_data pix_valid pix_data cfg_load map_width map_height footprint_scale scan_in scan_out} \
  [expr {$core_height - 1.0}] [expr {$middle + 2.0}]

# Place the clock in the middle, between reset and scan enable
place_port_group {rst_n} [expr {$middle + 1.0}] [expr {$middle + 1.0}]
place_port_group {clk} $middle $middle
place_port_group {scan_en} [expr {$middle - 1.0}] [expr {$middle - 1.0}]

# Place fill in the lower half
place_port_group {fill_valid fill_data} [expr {$middle - 2.0}] 1.0

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
