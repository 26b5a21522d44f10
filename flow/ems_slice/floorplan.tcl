# Slice floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan_swap.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

# Read the netlist
load_netlist $::env(NETLIST) $top_module slow
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the SRAMs and decode parity and bank from their names
set srams {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {![regexp {_p(\d)_b(\d)\y} [$inst getName] -> parity bank]} {
    error "cannot decode parity and bank from [$inst getName]"
  }
  if {[dict exists $srams $parity,$bank]} {
    error "two SRAMs for parity $parity bank $bank"
  }
  dict set srams $parity,$bank $inst
}
if {[dict size $srams] != 2 * $srams_per_column} {
  error "expected [expr {2 * $srams_per_column}] SRAMs, found [dict size $srams]"
}

# Measure cell area, counting each flop at its scan twin's size
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Take the frozen outline, and estimate the routed utilization that this netlist gives in it
set site [find_site $site_name]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set sram_master [[lindex [dict values $srams] 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set column_height [expr {$srams_per_column * $sram_height}]
set core_height [expr {$outline_rows * $row_height}]
set core_width [expr {$outline_sites * $site_width}]
set placed_area [expr {$cell_area * $cell_area_growth + $sram_area}]
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
if {$core_height < $column_height} {
  error "core height $core_height um is below the SRAM column's $column_height um"
}

puts "Outline"
puts [format "  standard cells        %9.1f um2 (flops at scan size), growth %.2f" $cell_area $cell_area_growth]
puts [format "  SRAMs                 %9.1f um2 (%d x %.2f x %.2f um)" $sram_area [dict size $srams] $sram_width $sram_height]
puts [format "  core height           %9.3f um (%d rows of %.3f)" $core_height $outline_rows $row_height]
puts [format "  core width            %9.3f um (%d sites of %.3f)" $core_width $outline_sites $site_width]
puts [format "  core area             %9.1f um2" [expr {$core_width * $core_height}]]
puts [format "  aspect                %9.3f" [expr {$core_height / $core_width}]]
puts [format "  utilization estimate  %9.1f %% (target %.0f%%)" $utilization $target_utilization]

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# Spread the column over the height
# The gaps between SRAMs are whole M4 track pitches, so that every SRAM pin
# stays on a track, and the top SRAM ends within three pitches of the core top.
set pin_pitch [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2] / double($dbu)}]
set gap_pitches [expr {int(floor(($core_height - $column_height) / ($srams_per_column - 1) / $pin_pitch + 1e-9))}]
set sram_gap [expr {$gap_pitches * $pin_pitch}]

puts [format "  SRAM gap              %9.3f um (%d pitches of %.3f), column top %.3f um" $sram_gap $gap_pitches $pin_pitch \
  [expr {$column_height + ($srams_per_column - 1) * $sram_gap}]]

# Place the SRAM columns
# Parity 0 stands in the outer (west) column and parity 1 in the inner one,
# both mirrored so that their pins face east, and both parities of a bank at
# one height, bank 0 at the bottom.
set inner_x [expr {ceil(($sram_width + $sram_channel_width) / $site_width) * $site_width}]
set sram_step [expr {$sram_height + $sram_gap}]
dict for {key inst} $srams {
  lassign [split $key ,] parity bank
  set x [expr {$parity == 0 ? 0.0 : $inner_x}]
  set y [expr {$bank * $sram_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  SRAM p%d b%d at (%.3f, %.3f) %s: %s" $parity $bank $x $y $sram_orientation [$inst getName]]
}

# Keep the gaps between SRAMs free of cells
# They carry M2 and M4 routing from the pin channel past the inner column, and
# the M5 straps from one SRAM to the next. The blockages are soft, because the
# rows through them keep their taps and end caps.
for {set bank 0} {$bank < $srams_per_column - 1} {incr bank} {
  set gap_bottom [expr {round(($bank * $sram_step + $sram_height) * $dbu)}]
  set gap_top [expr {round(($bank + 1) * $sram_step * $dbu)}]
  foreach {left right} [list 0.0 [expr {$sram_width + $sram_halo}] \
      [expr {$inner_x - $sram_halo}] [expr {$inner_x + $sram_width + $sram_halo}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] $gap_bottom [expr {round($right * $dbu)}] $gap_top]
    $blockage setSoft
  }
}

# Swap flops for their scan twins
swap_scan_flops $scan_enable_port

# Insert taps and cut rows around the SRAMs
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep the pin channel for the outer column's registers
# The channel between the columns takes the outer column's pins. Only the
# registers that drive or capture those pins may stand there, with the
# inverters between a register's QN and its SRAM pin and the mux ahead of a
# read data register, so they go into an exclusive region over the channel.
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set channel_members {}
dict for {key sram} $srams {
  if {![string match 0,* $key]} {
    continue
  }

  # Walk back from each input pin through repeaters to its register or tie
  foreach iterm [signal_pins $sram INPUT] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      continue
    }
    set cell [driver_of [$iterm getNet]]
    while {$cell ne "NULL" && [is_repeater $cell]} {
      dict set channel_members $cell 1
      set cell [driver_of [[lindex [signal_pins $cell INPUT] 0] getNet]]
    }
    if {$cell ne "NULL" && ([is_register $cell] || [string match TIE* [[$cell getMaster] getName]])} {
      dict set channel_members $cell 1
    }
  }

  # Take each read data register, directly or behind one gate
  foreach iterm [signal_pins $sram OUTPUT] {
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $sram || [$load isOutputSignal]} {
        continue
      }
      if {[is_register $cell]} {
        dict set channel_members $cell 1
        continue
      }
      set outputs [signal_pins $cell OUTPUT]
      if {[llength $outputs] != 1} {
        continue
      }
      set next [lsearch -all -inline -not [[[lindex $outputs 0] getNet] getITerms] [lindex $outputs 0]]
      if {[llength $next] == 1 && [is_register [[lindex $next 0] getInst]]} {
        dict set channel_members $cell 1
        dict set channel_members [[lindex $next 0] getInst] 1
      }
    }
  }
}

set channel_left [expr {$sram_width + $sram_halo}]
set channel_right [expr {$inner_x - $sram_halo}]
set channel [odb::dbRegion_create $block sram_channel]
odb::dbBox_create $channel [expr {round($channel_left * $dbu)}] 0 \
  [expr {round($channel_right * $dbu)}] [expr {round($core_height * $dbu)}]
$channel setRegionType EXCLUSIVE
set member_area 0.0
foreach cell [dict keys $channel_members] {
  $channel addInst $cell
  set master [$cell getMaster]
  set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set channel_area [expr {($channel_right - $channel_left) * $core_height}]
puts [format "Pin channel: %d cells of the outer column, %.1f um2 in %.1f um2 (%.0f%%), x %.3f to %.3f" \
  [dict size $channel_members] $member_area $channel_area [expr {100.0 * $member_area / $channel_area}] $channel_left $channel_right]

# Place the ports on the east edge
source $flow_dir/ems_slice/pins.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
