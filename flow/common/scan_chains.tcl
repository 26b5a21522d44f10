# Scan chain stitching

# Find the net on an instance pin, making one if the pin is open
proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Find the net on a port, making one if the port is open
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan port $port_name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_$port_name"]
    $bterm connect $net
  }
  return $net
}

# Order flops along serpentine strips, split into chains of equal length
# The flops are cut by height into one band for each chain, the lowest band
# first. Each band is cut into an even number of strips that run west and east
# in turn, so every chain starts and ends on the east side, where the ports are.
proc order_scan_chains {flops chain_count strip_height} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 2 $placed]
  set dbu [[ord::get_db_block] getDefUnits]

  set chains {}
  set total [llength $placed]
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set band [lrange $placed $first [expr {$first + $length - 1}]]
    incr first $length

    # Cut the band into strips of about the given height
    set band_height [expr {([lindex $band end 2] - [lindex $band 0 2]) / double($dbu)}]
    set strip_count [expr {max(2, 2 * int(round($band_height / $strip_height / 2.0)))}]
    set order {}
    for {set strip 0} {$strip < $strip_count} {incr strip} {
      set from [expr {$strip * $length / $strip_count}]
      set to [expr {($strip + 1) * $length / $strip_count - 1}]
      set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -integer $direction -index 1 [lrange $band $from $to]] {
        lappend order [lindex $item 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Connect a scan output port to the last flop of its chain
# The port is tied low until the chains are stitched, through a tie cell and
# perhaps a port buffer. The buffer is kept and now takes the chain, and a tie
# cell that is left without loads is removed.
proc connect_scan_output {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set sink_net [port_net $port_name]

  # Walk back through buffers to the tie
  set load_iterm NULL
  while {1} {
    set driver NULL
    foreach iterm [$sink_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match TIE* $master_name]} {
      break
    }
    if {![string match BUF* $master_name]} {
      error "$port_name is driven by [$cell getName] ($master_name), not by a tie"
    }
    set load_iterm [$cell findITerm A]
    set sink_net [$load_iterm getNet]
  }

  # Take the chain into the buffer nearest the tie, or into the port itself
  set tie_net $sink_net
  if {$load_iterm eq "NULL"} {
    $bterm disconnect
    $bterm connect $net
  } else {
    $load_iterm disconnect
    $load_iterm connect $net
  }

  # Remove a tie cell without loads
  if {$tie_net ne "NULL" && $tie_net ne $net && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

# Stitch chains from scan_in[i] through each flop's SI and QN to scan_out[i]
# The scan flop has only an inverted output, so every flop in a chain inverts
# the shifted bit once more.
proc stitch_scan_chains {chains input_port output_port} {
  set index 0
  foreach chain $chains {
    set net [port_net "$input_port\[$index\]"]
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [pin_net $inst QN]
    }
    connect_scan_output "$output_port\[$index\]" $net
    puts [format "  chain %d: %s\[%d\] -> %d flops -> %s\[%d\], first %s, last %s" $index \
      $input_port $index [llength $chain] $output_port $index \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
}

# Write each chain's flops in shift order, one instance a line, and a summary
# Names are written as the netlist spells them, without the database's
# escapes before brackets. Each flop stores the inverse of its neighbour, so
# a chain of odd length shows the shifted pattern inverted at its output.
proc write_scan_chains {chains folder input_port output_port} {
  file mkdir $folder
  set summary [open [file join $folder chains.tsv] w]
  puts $summary "chain\tinput\toutput\tflops\toutput_inverted"
  set index 0
  foreach chain $chains {
    set handle [open [file join $folder chain_$index.txt] w]
    foreach inst $chain {
      puts $handle [string map {\\ {}} [$inst getName]]
    }
    close $handle
    set inverted [expr {[llength $chain] % 2 == 1 ? "yes" : "no"}]
    puts $summary "$index\t$input_port\[$index\]\t$output_port\[$index\]\t[llength $chain]\t$inverted"
    incr index
  }
  close $summary
}

# Measure the wire that each chain adds, as the sum of steps between flops
proc report_scan_chains {chains} {
  set dbu [[ord::get_db_block] getDefUnits]
  set index 0
  foreach chain $chains {
    set length 0.0
    set previous {}
    foreach inst $chain {
      set location [$inst getLocation]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
      }
      set previous $location
    }
    puts [format "  chain %d: %5d flops, %7.1f um between flops" $index [llength $chain] [expr {$length / $dbu}]]
    incr index
  }
}

# Check that the scan enable reaches every scan flop and clock gate
# The enable may pass buffers and inverter pairs; every SE pin must see the
# port's own polarity.
proc check_scan_enable {port_name} {
  set block [ord::get_db_block]
  set reached {}
  set pending [list [list [[$block findBTerm $port_name] getNet] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master_name [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV|CKINVDC)x} $master_name -> kind]} {
        set next [[$cell findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
        }
      } else {
        dict set reached "[$cell getName]/[[$iterm getMTerm] getName]" $inverted
      }
    }
  }

  set missing 0
  set inverted_pins 0
  set expected 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      continue
    }
    incr expected
    set pin "[$inst getName]/SE"
    if {![dict exists $reached $pin]} {
      incr missing
      if {$missing <= 10} {
        puts "  scan enable does not reach $pin"
      }
    } elseif {[dict get $reached $pin]} {
      incr inverted_pins
    }
  }
  puts "Scan enable: $expected SE pins, $missing not reached, $inverted_pins inverted, [expr {[dict size $reached] - $expected + $missing}] other loads"
  if {$missing > 0 || $inverted_pins > 0} {
    error "scan enable tree is incomplete"
  }
}
