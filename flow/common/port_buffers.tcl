# Input port buffers

# Signal ports of one direction that have a net, as port and net pairs
proc signal_port_nets {direction {skipped_ports {}}} {
  set pairs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne $direction || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skipped_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend pairs $bterm $net
    }
  }
  return $pairs
}

# Point one micron inside the core from a port's pin, in microns
proc inside_port {bterm} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / $dbu + 1.0), [$core xMax] / $dbu - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / $dbu + 1.0), [$core yMax] / $dbu - 1.0)}]
  return [list $x $y]
}

# Buffer each input port that reaches logic other than a buffer
# Sign-off wants a buffer at every port that switches. Most inputs meet one
# from repair, but a port that feeds a clock gate's enable and other logic
# directly gets none. The buffer stands by the port and is kept from repair.
proc buffer_bare_inputs {buffer_cell skipped_ports} {
  set buffered {}
  foreach {bterm net} [signal_port_nets INPUT $skipped_ports] {
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    # Place the buffer one micron inside the port
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$name -net_name port_$name -location [inside_port $bterm]]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
  }
  puts "Port buffers: [llength $buffered] inputs buffered"
}

# Give each output port a net of its own
# An output whose net also feeds logic inside, or other outputs through their
# buffers, makes the timing model tie those ports together, and the model's
# late arcs then come out hundreds of ps slow. A buffer by the port drives
# the port alone, and the driver keeps the loads inside.
proc buffer_shared_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffered {}
  foreach {bterm net} [signal_port_nets OUTPUT] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }

    # Move the driver and the inner loads to a net of their own
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set inner [odb::dbNet_create $block inner_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }

    # Drive the port from a buffer one micron inside it
    lassign [inside_port $bterm] x y
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells port_buffer_$name]
    lappend buffered [$bterm getName]
  }
  puts "Port buffers: [llength $buffered] outputs given a net of their own"
}
