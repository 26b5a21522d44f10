# Revision via sites

# Find the tallest M1 shape of a pin, in die coordinates
proc pin_bar {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "[$inst getName]: orientation $orient is not handled"
  }
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} {
        continue
      }
      set bottom [$box yMin]
      set top [$box yMax]
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
      }
      if {$best eq "" || $top - $bottom > [lindex $best 3] - [lindex $best 1]} {
        set best [list [expr {$x + [$box xMin]}] [expr {$y + $bottom}] [expr {$x + [$box xMax]}] [expr {$y + $top}]]
      }
    }
  }
  return $best
}

# Find the height of the V1 that joins a net's wire to a pin bar
proc bar_via_height {net bar} {
  lassign $bar left bottom right top
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set found {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode != 7 || [[$decoder getTechVia] getName] ne "VIA12"} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set found $y
    }
  }
  return $found
}

# Give a net one straight path on a layer
proc add_wire_path {net layer from to} {
  set block [ord::get_db_block]
  set scratch [odb::dbNet_create $block "[$net getName]_stub_scratch"]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[$block getTech] findLayer $layer] ROUTED
  $encoder addPoint {*}$from
  $encoder addPoint {*}$to
  $encoder end
  set target [$net getWire]
  if {$target eq "NULL"} {
    set target [odb::dbWire_create $net]
  }
  $target append $wire
  odb::dbNet_destroy $scratch
}

# Route both ties of every revision pair to one via site
# The bit's net reaches the tie it uses through a V1 on that tie's M1 bar.
# Its M2 is carried on at that height over the other tie's bar, and the
# other tie's bar is carried on in M1 to the same height. A later revision
# then moves that one V1 from the used bar to the other bar, a change of the
# V1 mask alone.
proc stub_revision_ties {report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report "bit used other site_used_x site_other_x site_y"
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_registers.g_revision\[$bit\].u_tie.u_tie_high"]
    set low [$block findInst "u_registers.g_revision\[$bit\].u_tie.u_tie_low"]
    set high_pin [$high findITerm H]
    set low_pin [$low findITerm L]
    if {[$high_pin getNet] ne "NULL" && [llength [[$high_pin getNet] getITerms]] > 1} {
      lassign [list $high_pin $low_pin] used other
    } else {
      lassign [list $low_pin $high_pin] used other
    }
    set bit_net [$used getNet]
    set used_bar [pin_bar $used]
    set other_bar [pin_bar $other]
    set site_y [bar_via_height $bit_net $used_bar]
    if {$site_y eq ""} {
      error "revision bit $bit: no V1 of [$bit_net getName] on the bar of [[$used getInst] getName]"
    }
    set used_x [expr {([lindex $used_bar 0] + [lindex $used_bar 2]) / 2}]
    set other_x [expr {([lindex $other_bar 0] + [lindex $other_bar 2]) / 2}]

    # Carry the bit's M2 over the other bar
    add_wire_path $bit_net M2 [list $used_x $site_y] [list $other_x $site_y]

    # Carry the other bar in M1 to the site, on a net of its own
    set other_net [$other getNet]
    if {$other_net eq "NULL"} {
      set other_net [odb::dbNet_create $block "[[$other getInst] getName]_stub"]
      $other connect $other_net
    }
    set bar_end [expr {min(max($site_y, [lindex $other_bar 1]), [lindex $other_bar 3])}]
    if {$bar_end != $site_y} {
      add_wire_path $other_net M1 [list $other_x $bar_end] [list $other_x $site_y]
    }
    puts $report [format "%d %s %s %d %d %d" $bit [[$used getInst] getName] [[$other getInst] getName] \
      $used_x $other_x $site_y]
  }
  close $report
  puts [exec cat $report_file]
}

# Route again every net that a revision stub meets
# The stubs are drawn on the routed top, so a net that routing or the ECO
# carried across a via site touches one. That net loses its wire and is routed
# around the stubs. The stubs' own dead ends are what a via site is, so only
# a violation on another net counts.
proc reroute_around_stubs {drc_report} {
  set block [ord::get_db_block]
  set stub_nets {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach kind {high low} {
      set inst [$block findInst "u_registers.g_revision\[$bit\].u_tie.u_tie_$kind"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend stub_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  set rerouted {}
  foreach round {1 2} {
    detailed_route -check_only -output_drc $drc_report
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set faulty {}
    foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
      foreach source $sources {
        set name [regsub {^net:} $source {}]
        if {$name ni $stub_nets && $name ni $faulty} {
          lappend faulty $name
        }
      }
    }
    if {[llength $faulty] == 0} {
      puts "Revision stubs: [llength $rerouted] nets routed again around them, none left touching"
      return $rerouted
    }
    if {$round == 2} {
      error "revision stubs: [join $faulty {, }] still in violation after routing again, see $drc_report"
    }

    # Take the wires off and route those nets again
    foreach name $faulty {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
    puts "Revision stubs: routing [join $faulty {, }] again"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
  }
}
