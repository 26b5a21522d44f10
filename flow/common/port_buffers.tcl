# Input port buffers

# Buffer each input port that reaches logic other than a buffer
# Sign-off wants a buffer at every port that switches. Most inputs meet one
# from repair, but a port that feeds a clock gate's enable and other logic
# directly gets none. The buffer stands by the port and is kept from repair.
proc buffer_bare_inputs {buffer_cell skipped_ports} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skipped_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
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
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$name -net_name port_$name -location [list $x $y]]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
  }
  puts "Port buffers: [llength $buffered] inputs buffered"
}
