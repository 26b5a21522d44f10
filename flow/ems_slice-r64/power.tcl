# Slice power grid, R64 derivative

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/power.tcl
source $flow_dir/ems_slice/settings.tcl
set results $::env(RESULTS_DIR)

load_stage $results/1_floorplan.odb {}
set block [ord::get_db_block]

# Connect every supply pin
connect_supplies

# Build the core grid
# M5 and M6 straps repeat every 20 rows (5.4 um). The M6 straps are the
# slice's supply pins, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Close the east edge with one more M5 pair
# The straps above end 5.4 um short of the east edge, where the output
# registers and their clock buffers stand beside the ports. The M2 rails alone
# fed that strip, and it held the slice's worst drop (0.61% of VDD at the
# release 1.2 netlist). The pair keeps 0.7 um clear of the M4 port pins.
set east_strap_offset [expr {[[$block getDieArea] xMax] / double([$block getDefUnits]) - 1.224}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $east_strap_offset -number_of_straps 1

# Close the array band's east edge with one more M5 pair
# The core straps stop at the arrays' halo, which left the first 5 um of logic
# east of the band fed by its M2 rails alone, and the clock buffers there held
# the slice's worst drop (0.71% of VDD at the first routed layout).
set band_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
  }
}
set band_strap_offset [expr {$band_right / double([$block getDefUnits]) + $sram_halo + $band_strap_inset}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $band_strap_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Build dense M5 over each SRAM
# The SRAM supply is its M4 rails across the whole macro. Each SRAM draws up
# to 8 mW, so M5 straps every 1.2 um cross every rail and give each net far
# more cuts than the straps of the core grid would.
define_pdn_grid -name sram -macro -cells $sram_masters -halo $sram_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing [expr {$sram_strap_pitch / 2.0 - 0.12}] -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Insert the grid and keep its pins on M6
pdngen
keep_supply_pins_on $supply_pin_layer

# Count the via cuts from M5 to each SRAM's M4 supply pins
set short_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set cuts 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} {
          continue
        }
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getType] eq "CUT"} {
            incr cuts
          }
        }
      }
    }
    puts [format "  %-6s %4d V4 cuts in %s" $net_name $cuts [$inst getName]]
    if {$cuts < $sram_min_cuts} {
      incr short_count
    }
  }
}
if {$short_count > 0} {
  error "$short_count SRAM supply pins have fewer than $sram_min_cuts via cuts"
}

# Check that every rail and pin reaches the grid
check_supplies

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
