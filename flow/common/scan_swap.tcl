# Scan flop swap

# Replace each DFFHQN flop by its SDFH twin of the same drive and Vt. The
# platform has no scan insertion, so the swap is done on the database. SE goes
# to the scan enable port and SI to the flop's own D until the chains are
# stitched, which keeps the function unchanged whatever scan_en does.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set scan_enable_term [$block findBTerm $scan_enable_port]
  if {$scan_enable_term eq "NULL"} {
    error "scan enable port $scan_enable_port not found"
  }
  set scan_enable_net [$scan_enable_term getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }

    # Record the flop's connections and place
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set dont_touch [$inst isDoNotTouch]

    # Rebuild it as the twin under the same name
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    if {[dict get $nets D] ne "NULL"} {
      [$scan_flop findITerm SI] connect [dict get $nets D]
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
  }

  puts "Scan swap: $swapped flops replaced by their SDFH twins"
  return $swapped
}
