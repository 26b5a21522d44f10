# Power grid helpers

# Connect every supply pin, hardened blocks included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Keep supply pins on one layer
# pdngen makes a pin of every grid shape that meets the die edge, rails and
# macro straps included. The level above joins this one through a single
# layer, so the other shapes stay plain wires.
proc keep_supply_pins_on {layer} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      set kept {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
      }
      foreach shape $kept {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$shape
        $bpin setPlacementStatus FIRM
      }
      puts "  $net_name: [llength $kept] pins on $layer"
    }
  }
}

# Check both supply nets
proc check_supplies {} {
  check_power_grid -net VDD
  check_power_grid -net VSS
}
