# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_swap.tcl
source $flow_dir/ems_top/settings.tcl
set results $::env(RESULTS_DIR)

# Read the netlist
load_netlist $::env(NETLIST) $top_module slow
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the slices and their places
# Bit 0 of the index picks the east side, where the copy is mirrored so that
# its ports still face the spine; bit 1 picks the south pair.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> index] || $index > 3} {
    error "cannot tell the place of slice [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 4} {
  error "expected 4 slices, found [dict size $slices]"
}

# Derive the die from the slice outline
set site [find_site $site_name]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set slice [[dict get $slices 0] getMaster]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# Stand the slices on whole M4 tracks
# Their ports then lie on the top's M4 tracks in both orientations.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set south_y [snap_up $edge_gap $m4_pitch]
set north_y [snap_up [expr {$south_y + $slice_height + $pair_channel}] $m4_pitch]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_gap}] $row_height]
set west_x [snap_up $edge_gap $site_width]
set east_x [snap_up [expr {$west_x + $slice_width + $spine_width}] $site_width]
set die_width [snap_up [expr {$east_x + $slice_width + $edge_gap}] $site_width]
set spine_left [expr {$west_x + $slice_width}]
set spine_right $east_x

puts "Die derivation"
puts [format "  slice outline      %8.3f x %.3f um" $slice_width $slice_height]
puts [format "  spine              %8.3f um, x %.3f to %.3f" [expr {$spine_right - $spine_left}] $spine_left $spine_right]
puts [format "  channel north-south %7.3f um" [expr {$north_y - $south_y - $slice_height}]]
puts [format "  edge gaps          %8.3f west, %.3f east, %.3f south, %.3f north" $west_x [expr {$die_width - $east_x - $slice_width}] $south_y [expr {$die_height - $north_y - $slice_height}]]
puts [format "  die                %8.3f x %.3f um" $die_width $die_height]

# Hold every channel to its limit
set gaps [list $west_x [expr {$die_width - $east_x - $slice_width}] $south_y \
  [expr {$die_height - $north_y - $slice_height}] [expr {$north_y - $south_y - $slice_height}]]
foreach gap $gaps {
  if {$gap > $channel_limit} {
    error "a channel of [format %.3f $gap] um is wider than $channel_limit um"
  }
}

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
dict for {index inst} $slices {
  set east [expr {$index & 1}]
  set south [expr {($index >> 1) & 1}]
  set x [expr {$east ? $east_x : $west_x}]
  set y [expr {$south ? $south_y : $north_y}]
  set orient [expr {$east ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-10s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# Swap flops for their scan twins
swap_scan_flops $scan_enable_port

# Block the keep-out for cells and for routing through M7
set keepout_x [expr {($spine_left + $spine_right) / 2.0}]
set keepout_y [expr {$die_height * $keepout_height_fraction}]
set keepout_half [expr {$keepout_size / 2.0 + $keepout_halo}]
set keepout [list [expr {$keepout_x - $keepout_half}] [expr {$keepout_y - $keepout_half}] \
  [expr {$keepout_x + $keepout_half}] [expr {$keepout_y + $keepout_half}]]
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}
puts [format "Keep-out with halo: (%.3f, %.3f) to (%.3f, %.3f)" {*}$keepout]

# Cut the rows at the keep-out
# tapcell cuts rows only at macros. Rows that cross the keep-out are split
# beside it, so that the row ends get their end caps and taps. The cut reaches
# one row and half a micron past the keep-out, because pdngen leaves out rails
# that touch its blockage and would cut off the taps on them.
set row_margin [$site getHeight]
set site_margin [expr {round(0.5 * $dbu)}]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_left keepout_bottom keepout_right keepout_top
set keepout_left [expr {$keepout_left - $site_margin}]
set keepout_right [expr {$keepout_right + $site_margin}]
set keepout_bottom [expr {$keepout_bottom - $row_margin}]
set keepout_top [expr {$keepout_top + $row_margin}]
set site_step [$site getWidth]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top
      || [$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_left - $origin_x) / $site_step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_step
  }
  set east_x [expr {$origin_x + int(ceil(double($keepout_right - $origin_x) / $site_step)) * $site_step}]
  set east_sites [expr {($row_end - $east_x) / $site_step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_step
  }
  incr cut_rows
}
puts "Keep-out: $cut_rows rows cut"

# Insert taps and cut rows around the slices
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
