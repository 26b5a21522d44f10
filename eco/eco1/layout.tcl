# ECO 1 on the routed top

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]
source $flow_dir/common/setup.tcl
source $flow_dir/ems_top/settings.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/routing.tcl
source $flow_dir/ems_top/arrivals.tcl
source $eco_dir/gates.tcl
set results $::env(RESULTS_DIR)

load_clocked_stage $::env(START_ODB)
set block [ord::get_db_block]
set before [eco_net_layout]
set release_insts {}
foreach inst [$block getInsts] {
  dict set release_insts [$inst getName] 1
}
index_registers
set eco_added {}
set log [open $results/7_eco.changes.log w]

# Take the fillers out of the rows, keeping their places
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    lappend fillers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fillers] fillers taken out"
global_route -start_incremental

# Saturate the four miss counters
# A counter is full when the QN outputs of all its 32 registers are low. The
# miss flag reaches the counter's logic through its QN output, so holding that
# output high while the counter is full stops the count. A core reset, which
# the counter's logic applies apart from the flag, still clears it.
for {set slice 0} {$slice < 4} {incr slice} {
  set counter {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend counter [register u_counters.misses\[[expr {32 * $slice + $bit}]\]]
  }
  set counter_pins [lmap inst $counter {string cat [$inst getName]/D}]

  # Detect a zero bit
  # These gates lengthen the counter's own carry path, so they are SLVT.
  set nibbles {}
  for {set nibble 0} {$nibble < 8} {incr nibble} {
    set bits [lrange $counter [expr {4 * $nibble}] [expr {4 * $nibble + 3}]]
    lappend nibbles [add_gate misses${slice}_nibble$nibble OR4x1_ASAP7_75t_SL [lmap inst $bits {pin_net $inst QN}]]
  }
  set low [add_gate misses${slice}_low OR4x1_ASAP7_75t_SL [lrange $nibbles 0 3]]
  set high [add_gate misses${slice}_high OR4x1_ASAP7_75t_SL [lrange $nibbles 4 7]]

  # Keep the scan chain on the flag register's own output
  set flag_register [register g_eye_station\[$slice\].u_station.out_data\[32\]]
  lassign [move_pin $flag_register QN misses${slice}_flag] flag raw
  foreach iterm [$flag getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $raw
      puts $log "scan input [[$iterm getInst] getName]/SI moved to [$raw getName]"
    }
  }

  # Check that the flag feeds this counter alone
  set reached [lsort -unique [reached_registers $flag]]
  foreach pin $reached {
    if {$pin ni $counter_pins} {
      error "ECO: the miss flag of slice $slice also reaches $pin"
    }
  }
  puts "ECO: miss flag of slice $slice reaches [llength $reached] counter registers"

  # Hold the flag's QN high while the counter is full
  set miss [add_gate misses${slice}_miss INVx1_ASAP7_75t_R [list $raw]]
  add_gate misses${slice}_hold OAI21x1_ASAP7_75t_SL [list $low $high $miss] $flag
}

# Read revision 2 from ID
# A read of address 0 is taken in IDLE with the request up, the port armed and
# no write. Those registers give the read alone, so bit 0 of the read data is
# cleared and bit 1 set on it, whatever logic fed the two registers before.
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address [pin_net [register u_registers.address\[$bit\]] QN]
}
set requested [add_gate id_requested NOR2x1_ASAP7_75t_R [list \
  [pin_net [register u_registers.request] QN] [pin_net [register u_registers.armed] QN]]]
set parts [list \
  [add_gate id_address_low AND5x1_ASAP7_75t_R [lrange $address 0 4]] \
  [add_gate id_address_middle AND5x1_ASAP7_75t_R [lrange $address 5 9]] \
  [add_gate id_address_high AND5x1_ASAP7_75t_R [lrange $address 10 14]] \
  [add_gate id_idle_read AND5x1_ASAP7_75t_R [list [lindex $address 15] \
    [pin_net [register u_registers.state\[0\]] QN] [pin_net [register u_registers.state\[1\]] QN] \
    [pin_net [register u_registers.write] QN] $requested]]]
set id_read [add_gate id_read AND4x1_ASAP7_75t_R $parts]
set id_read_n [add_gate id_read_n INVx1_ASAP7_75t_R [list $id_read]]

lassign [move_pin [register u_registers.reg_rdata\[0\]] D id_rdata0] data fed
add_gate id_clear_bit0 AND2x2_ASAP7_75t_R [list $data $id_read_n] $fed
lassign [move_pin [register u_registers.reg_rdata\[1\]] D id_rdata1] data fed
add_gate id_set_bit1 OR2x2_ASAP7_75t_R [list $data $id_read] $fed

# Place the new gates in free sites, every cell of the release held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $release_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_added {
  lassign [$inst getLocation] x y
  puts $log [format "added %-28s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "ECO: [llength $eco_added] gates added"

# Put back every filler that the new gates leave room for
set boxes [lmap inst $eco_added {$inst getBBox}]
set displaced 0
foreach filler $fillers {
  lassign $filler name master location orient status
  lassign $location x y
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set overlaps 0
  foreach box $boxes {
    if {$x < [$box xMax] && [$box xMin] < $x_end && $y < [$box yMax] && [$box yMin] < $y_end} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    puts $log [format "filler removed %-20s %-22s at %8.3f %8.3f" $name [$master getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr displaced
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix eco1_filler_ $filler_masters
foreach inst [$block getInsts] {
  if {[string match eco1_filler_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $log [format "filler added %-22s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
puts "ECO: $displaced fillers gave way to the new gates"
global_connect
check_placement -verbose

# Take the wires off every net whose pins changed
set after [eco_net_layout]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name]} {
    puts $log "net new $name"
    incr rerouted
  } elseif {[dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $log "net changed $name"
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route"
close $log

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $results/7_eco.drc.rpt -verbose 1
lassign [count_routing_faults $results/7_eco.drc.rpt] wiring_faults violations
puts "Routed: $wiring_faults wiring faults, $violations router violations"
if {$wiring_faults > 0 || $violations > 0} {
  error "routing is not clean, see $results/7_eco.drc.rpt"
}

# Time the change on extracted wires, coupling included as in the final views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco.spef
}
report_worst_slacks
report_checks -path_delay max -scenes slow -through [get_pins eco1_*/Y] -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -through [get_pins eco1_*/Y] -fields {slew cap fanout}

# Stop if the change left an endpoint below the release's margins
# The release met both margins after its own timing ECO, so a miss here is the change's to repair.
if {[eco_misses $eco_setup_margin $eco_hold_margin]} {
  error "ECO: the change left an endpoint below its margin"
}

write_db $results/7_eco.odb
