# Spare cell groups

# Group contents, as role and master
# Inverters, NAND, NOR and the AND-OR pairs rebuild a decode or a handshake
# term, the XOR a counter bit or a compare, the buffer a long or heavy net,
# and the delay cells mend hold on a changed path. Two flops take a register
# fix. There is no spare clock gate, because a gate added in metal would
# change the clock tree.
set spare_roles {
  inv_x1_0 INVx1_ASAP7_75t_R
  inv_x1_1 INVx1_ASAP7_75t_R
  inv_x2_0 INVx2_ASAP7_75t_R
  inv_x2_1 INVx2_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  delay_0 HB1xp67_ASAP7_75t_R
  delay_1 HB1xp67_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
}
set spare_flop_master SDFHx1_ASAP7_75t_R

# Convert between microns and database units
proc spare_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}
proc spare_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Make one group around a point, in two rows of cells
# Gate and delay cell inputs and the flops' D go to the group's tie-low, gate
# outputs stay open, and the gates are kept from repair. The flops' scan
# inputs are left for the chains. The flops take the
# clock net and scan enable net given, and are left free for the tree
# builder, which refuses a kept flop.
proc add_spare_group {name x y clock_net enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site_height [spare_microns [[find_site $::site_name] getHeight]]

  # Ties and their nets
  set cells {}
  set one [odb::dbNet_create $block ${name}_one]
  set zero [odb::dbNet_create $block ${name}_zero]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${name}_tie_high]
  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie_low]
  [$tie_high findITerm H] connect $one
  [$tie_low findITerm L] connect $zero
  lappend cells $tie_high $tie_low

  # Gates, delay cells and flops
  foreach {role master_name} $::spare_roles {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name not found"
    }
    set inst [odb::dbInst_create $block $master ${name}_$role]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$master_name eq $::spare_flop_master && $pin eq "CLK"} {
        [$inst findITerm $pin] connect $clock_net
      } elseif {$master_name eq $::spare_flop_master && $pin eq "SE"} {
        [$inst findITerm $pin] connect $enable_net
      } elseif {$master_name eq $::spare_flop_master && $pin eq "SI"} {
        continue
      } else {
        [$inst findITerm $pin] connect $zero
      }
    }
    lappend cells $inst
  }

  # Lay the cells out in two rows centred on the point
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [spare_microns [[$inst getMaster] getWidth]]}]
  }
  set row_x [list [expr {$x - $width / 4}] [expr {$x - $width / 4}]]
  set row 0
  foreach inst $cells {
    set cell_x [lindex $row_x $row]
    $inst setLocation [spare_dbu $cell_x] [spare_dbu [expr {$y + ($row - 1) * $site_height}]]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {$cell_x + [spare_microns [[$inst getMaster] getWidth]]}]
    if {[lindex $row_x $row] > $x + $width / 4} {
      set row 1
    }
  }

  # Keep the gates and ties, and their tie nets
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne $::spare_flop_master} {
      $inst setDoNotTouch 1
    }
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
  return $cells
}

# Add the groups at the given points and write the plan
# Each point is a name, x and y in microns, and a domain that names the
# clock net of the group's flops.
proc add_spare_groups {points clock_nets enable_net plan_file} {
  set handle [open $plan_file w]
  puts $handle "group\tx_um\ty_um\tdomain\tcells"
  set area 0.0
  foreach point $points {
    lassign $point name x y domain
    set cells [add_spare_group $name $x $y [dict get $clock_nets $domain] $enable_net]
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    }
    puts $handle [format "%s\t%.3f\t%.3f\t%s\t%s" $name $x $y $domain [join [lmap inst $cells {$inst getName}] ,]]
  }
  close $handle
  puts [format "Spares: %d groups, %.1f um2" [llength $points] $area]
}

# Move a point out of a box widened by a margin, up or down, whichever is nearer
proc spare_point_clear_of {x y box margin} {
  lassign $box left bottom right top
  if {$x < $left - $margin || $x > $right + $margin || $y < $bottom - $margin || $y > $top + $margin} {
    return [list $x $y]
  }
  if {$y - ($bottom - $margin) < ($top + $margin) - $y} {
    return [list $x [expr {$bottom - $margin}]]
  }
  return [list $x [expr {$top + $margin}]]
}

# Report the worst distance from a register to its nearest group
# Distances are Manhattan between cell centres, with a group at the centre of
# its two flops.
proc report_spare_reach {registers limit} {
  set block [ord::get_db_block]
  set centres {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_flop_0$} [$inst getName] -> group]} {
      set box [$inst getBBox]
      set other [[$block findInst ${group}_flop_1] getBBox]
      lappend centres [list \
        [spare_microns [expr {([$box xMin] + [$box xMax] + [$other xMin] + [$other xMax]) / 4.0}]] \
        [spare_microns [expr {([$box yMin] + [$box yMax] + [$other yMin] + [$other yMax]) / 4.0}]]]
    }
  }
  set worst 0.0
  set worst_name ""
  foreach inst $registers {
    set box [$inst getBBox]
    set x [spare_microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [spare_microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set nearest 1e9
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "Spare reach: %d registers, worst %.1f um at %s (limit %.1f um)" \
    [llength $registers] $worst $worst_name $limit]
  return $worst
}
