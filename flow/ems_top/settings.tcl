# Top settings

# Floorplan
set top_module ems_top
set slice_master ems_slice
set spine_width 24.0
set edge_gap 5.0
set pair_channel 7.0
set channel_limit 10.0
set slice_halo 1.0
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Keep-out for the thermal sensor and process monitor
set keepout_size 12.0
set keepout_halo 2.0
set keepout_height_fraction [expr {1.0 / 3.0}]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Ports
set north_ports {clk rst_n cfg_clk cfg_rst_n ray* eye* reg_*}
set south_ports {fill_* scan_*}
set north_pin_layers {M3 M5 M7}
set south_pin_layers {M3 M5 M7}
set scan_enable_port scan_en

# Chain ports of the north slices, which go to the north edge
set north_scan_bits {3 4 5 6 7 8 9 10}

# Routing
set signal_layers {M2 M3 M4 M5 M6 M7}
set clock_layers {M4 M5 M6 M7}
set top_routing_layer M7

# Power grid
set supply_pin_layer M9

# Placement
set place_density 0.55

# Spare groups
# Two columns 4 um in from the slices' edges: the north ports' registers spill
# up to 8 um past the spine into the edge gaps, and must stay within reach
set spare_column_inset 4.0
set spare_pitch 40.0
set spare_keepout_margin 4.0
set spare_reach 30.0

# Fill in each Vt
set filler_masters {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}

# Clock balance on routed wires
# Each slice's port registers must stand 0 to 18 ps ahead of the top's mean.
# Every ps of lead comes off the paths from the top into the slices, the core
# scan ports' functional paths among them, so the balance aims at 5 ps ahead
# and keeps 1 ps from either edge. The estimate of the placed tree has the
# slices 19 ps further ahead than the routed top timed flat (run B1), so the
# tree aims that much further ahead.
set clock_lead_window 18.0
set clock_lead_aim 5.0
set clock_lead_guard 1.0
set clock_estimate_lead 24.0

# ECO on the routed top
# Hold at the eye outputs ends a few ps above zero after routing, and flat
# timing reads hold inside a level a few ps worse than the level alone, so the
# ECO aims at 10 ps.
set eco_setup_margin 5
set eco_hold_margin 10
