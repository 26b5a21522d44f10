# Timing ECO on a routed level

# Report the worst setup and hold slack over the loaded corners and tell
# whether either is below its margin
proc eco_misses {setup_margin hold_margin} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO: worst setup %.1f ps (margin %.1f), worst hold %.1f ps (margin %.1f)" \
    $setup $setup_margin $hold $hold_margin]
  return [expr {$setup < $setup_margin || $hold < $hold_margin}]
}

# Record each signal net's pins and where their cells stand
proc eco_net_layout {} {
  set layout {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[join [$inst getLocation] ,]/[$inst getOrient]
    }
    dict set layout [$net getName] [lsort $pins]
  }
  return $layout
}

# Repair setup and hold on the routed level and route the changed nets again
# Cells that were there before stay where they are, so that only the new and
# resized cells move, and only the nets whose pins changed lose their wires.
proc eco_repair {setup_margin hold_margin hold_cells drc_report} {
  set block [ord::get_db_block]
  set before [eco_net_layout]
  set old_insts {}
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [$inst getMaster]
  }

  # Repair with the fillers out of the rows
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
  }
  repair_hold_misses $hold_margin
  if {[llength $hold_cells] > 0} {
    set_dont_use $hold_cells
  }

  # Legalize the new and resized cells alone
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved
  set after [eco_net_layout]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      incr added
    }
  }
  puts "ECO: $added cells added, $changed nets to route again"

  # Route the changed nets
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
