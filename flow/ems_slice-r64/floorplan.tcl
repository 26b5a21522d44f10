# Slice floorplan, R64 derivative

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

# Find the arrays and decode parity, bank and half from their names
set srams {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {![regexp {_p(\d)_b(\d)\.u_memory_(lo|hi)$} [$inst getName] -> parity bank half]} {
    error "cannot decode parity, bank and half from [$inst getName]"
  }
  if {[dict exists $srams $parity,$bank,$half]} {
    error "two arrays for parity $parity bank $bank half $half"
  }
  dict set srams $parity,$bank,$half $inst
}
if {[dict size $srams] != $sram_columns * $srams_per_column} {
  error "expected [expr {$sram_columns * $srams_per_column}] arrays, found [dict size $srams]"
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
set core_height [expr {$outline_rows * $row_height}]
set core_width [expr {$outline_sites * $site_width}]
set placed_area [expr {$cell_area * $cell_area_growth + $sram_area}]
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]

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

# Stack each column on M4 tracks
# An array's step is its height and the stack gap rounded up to whole M4
# pitches, so that every array's pins stay on tracks. Arrays cannot abut: the
# M4 shapes along their edges then break the spacing rule. Arrangement A
# stacks four arrays, B splits each stack into two pairs around a gap for M2
# and M4 wiring.
set pin_pitch [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2] / double($dbu)}]
set sram_step [expr {ceil(($sram_height + $sram_stack_gap) / $pin_pitch - 1e-9) * $pin_pitch}]
set split_gap [expr {$sram_arrangement eq "B" ? ceil($sram_split_gap / $pin_pitch) * $pin_pitch : 0.0}]
set column_height [expr {($srams_per_column - 1) * $sram_step + $sram_height + $split_gap}]
if {$core_height < $column_height} {
  error "core height $core_height um is below the column's $column_height um"
}
set column_bottom [expr {floor(($core_height - $column_height) / 2.0 / $pin_pitch) * $pin_pitch}]
set slot_heights {}
for {set slot 0} {$slot < $srams_per_column} {incr slot} {
  lappend slot_heights [expr {$column_bottom + $slot * $sram_step + ($slot >= $srams_per_column / 2 ? $split_gap : 0.0)}]
}
puts [format "  arrangement           %9s, array step %.3f um, split gap %.3f um" $sram_arrangement $sram_step $split_gap]
puts [format "  column                %9.3f um from %.3f to %.3f" $column_height $column_bottom [expr {$column_bottom + $column_height}]]

# Give each array its column and slot
# In A column c holds parity c mod 2 of banks 2(c/2) and 2(c/2)+1, so both
# parities of a bank stand at one height and share a channel. In B column b
# holds both parities of bank b, which share their write data. A bank's lo
# array stands under its hi array in both.
proc column_of {parity bank} {
  global sram_arrangement
  return [expr {$sram_arrangement eq "A" ? 2 * ($bank / 2) + $parity : $bank}]
}
proc slot_of {parity bank half} {
  global sram_arrangement
  set pair [expr {$sram_arrangement eq "A" ? $bank % 2 : $parity}]
  return [expr {2 * $pair + ($half eq "hi" ? 1 : 0)}]
}

# Set out the columns from the west edge
# In A each pair of columns faces one shared pin channel, the outer mirrored
# and the inner not, and the pairs stand back to back. In B every column is
# mirrored to face east, with a pin channel after each but the last, whose
# pins face the logic.
proc on_site {x} {
  global site_width
  return [expr {ceil($x / $site_width - 1e-9) * $site_width}]
}
set column_x {}
set column_orientation {}
set channels {}
set x 0.0
for {set column 0} {$column < $sram_columns} {incr column} {
  if {$sram_arrangement eq "A"} {
    set facing [expr {$column % 2 == 0 ? "MY" : "R0"}]
    if {$column % 2 == 1} {
      set x [on_site [expr {$x + $sram_channel_width}]]
      lappend channels [list [expr {[lindex $column_x end] + $sram_width + $sram_halo}] [expr {$x - $sram_halo}] \
        [list [expr {$column - 1}] $column]]
    }
  } else {
    set facing MY
    if {$column > 0} {
      set x [on_site [expr {$x + $sram_channel_width}]]
      lappend channels [list [expr {[lindex $column_x end] + $sram_width + $sram_halo}] [expr {$x - $sram_halo}] \
        [list [expr {$column - 1}]]]
    }
  }
  lappend column_x $x
  lappend column_orientation $facing
  set x [expr {$x + $sram_width}]
}
set band_right $x
puts [format "  array band            %9.3f x %.3f um (%.1f um2), logic from x %.3f" $band_right $column_height \
  [expr {$band_right * $column_height}] [expr {$band_right + $sram_halo}]]
puts [format "  logic density         %9.1f %% of the area outside the band" \
  [expr {100.0 * $cell_area * $cell_area_growth / ($core_width * $core_height - $band_right * $column_height)}]]

# Place the arrays
dict for {key inst} $srams {
  lassign [split $key ,] parity bank half
  set column [column_of $parity $bank]
  set slot [slot_of $parity $bank $half]
  set x [lindex $column_x $column]
  set y [lindex $slot_heights $slot]
  set orientation [lindex $column_orientation $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  array p%d b%d %s column %d at (%.3f, %.3f) %s: %s" $parity $bank $half $column $x $y $orientation [$inst getName]]
}

# Keep the split gap free of cells over the columns
# It carries M2 and M4 wiring from the channels to the logic. The blockages
# are soft, because the rows through them keep their taps and end caps.
if {$split_gap > 0} {
  set gap_bottom [expr {round(([lindex $slot_heights [expr {$srams_per_column / 2 - 1}]] + $sram_height) * $dbu)}]
  set gap_top [expr {round([lindex $slot_heights [expr {$srams_per_column / 2}]] * $dbu)}]
  foreach x $column_x {
    set blockage [odb::dbBlockage_create $block [expr {round(($x - $sram_halo) * $dbu)}] $gap_bottom \
      [expr {round(($x + $sram_width + $sram_halo) * $dbu)}] $gap_top]
    $blockage setSoft
  }
}

# Swap flops for their scan twins
swap_scan_flops $scan_enable_port

# Insert taps and cut rows around the arrays
# Rows stop further from an array's long edges than from its pin edge. The
# core's M5 straps start 1.6 um clear of an array, so a row closer than that
# reaches M5 only through its M2 rail to the next channel, and clock buffers
# placed on such a row above the lower arrays dropped 0.69% of VDD.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_row_halo

# Find registers, repeaters and drivers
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

# Keep each pin channel for the registers of the columns that face it
# Only the registers that drive or capture those arrays' pins may stand there,
# with the inverters between a register's QN and its pin, and the gates ahead
# of a read data register, so they go into an exclusive region over the
# channel.
proc channel_cells {arrays} {
  set members {}
  foreach sram $arrays {

    # Walk back from each input pin through repeaters to its register or tie
    foreach iterm [signal_pins $sram INPUT] {
      if {[[$iterm getMTerm] getName] in {rclk wclk}} {
        continue
      }
      set cell [driver_of [$iterm getNet]]
      while {$cell ne "NULL" && [is_repeater $cell]} {
        dict set members $cell 1
        set cell [driver_of [[lindex [signal_pins $cell INPUT] 0] getNet]]
      }
      if {$cell ne "NULL" && ([is_register $cell] || [string match TIE* [[$cell getMaster] getName]])} {
        dict set members $cell 1
      }
    }

    # Take each read data register, directly or behind up to two single-fanout gates
    foreach iterm [signal_pins $sram OUTPUT] {
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {$cell eq $sram || [$load isOutputSignal]} {
          continue
        }
        set path {}
        for {set depth 0} {$depth < 3} {incr depth} {
          if {[is_register $cell]} {
            foreach member [concat $path [list $cell]] {
              dict set members $member 1
            }
            break
          }
          set outputs [signal_pins $cell OUTPUT]
          if {[llength $outputs] != 1} {
            break
          }
          set next [lsearch -all -inline -not [[[lindex $outputs 0] getNet] getITerms] [lindex $outputs 0]]
          if {[llength $next] != 1} {
            break
          }
          lappend path $cell
          set cell [[lindex $next 0] getInst]
        }
      }
    }
  }
  return [dict keys $members]
}

# Give each channel the cells that it alone claims
# A register that serves arrays on both sides of the band, such as a shared
# address, stays with the logic.
set claims {}
set channel_index 0
foreach channel $channels {
  set facing [lindex $channel 2]
  set arrays {}
  dict for {key sram} $srams {
    lassign [split $key ,] parity bank half
    if {[column_of $parity $bank] in $facing} {
      lappend arrays $sram
    }
  }
  foreach cell [channel_cells $arrays] {
    dict lappend claims $cell $channel_index
  }
  incr channel_index
}
set shared [llength [lmap {cell owners} $claims {expr {[llength $owners] > 1 ? $cell : [continue]}}]]
puts "Pin channels: $shared cells claimed by more than one channel stay with the logic"

set channel_index 0
foreach channel $channels {
  lassign $channel channel_left channel_right facing
  set region [odb::dbRegion_create $block sram_channel$channel_index]
  odb::dbBox_create $region [expr {round($channel_left * $dbu)}] 0 \
    [expr {round($channel_right * $dbu)}] [expr {round($core_height * $dbu)}]
  $region setRegionType EXCLUSIVE
  set member_area 0.0
  set count 0
  dict for {cell owners} $claims {
    if {$owners ne $channel_index} {
      continue
    }
    $region addInst $cell
    set master [$cell getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  set channel_area [expr {($channel_right - $channel_left) * $core_height}]
  puts [format "Pin channel %d: %d cells of columns %s, %.1f um2 in %.1f um2 (%.0f%%), x %.3f to %.3f" $channel_index \
    $count $facing $member_area $channel_area [expr {100.0 * $member_area / $channel_area}] $channel_left $channel_right]
  incr channel_index
}

# Place the ports on the east edge
source $flow_dir/ems_slice/pins.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
