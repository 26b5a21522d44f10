# Top settings, R64 derivative

# Floorplan
# The die follows from the slices' 107.082 x 160.650 um outline, the spine, the
# pair channel and the edge gaps: 248.238 x 338.580 um (84,049 um2), with the
# spine at 24.030 um once the east pair stands on a whole site.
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
# A third of the die height puts its centre at y = 112.860 um.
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

# Pin plan
# Groups stand from the west on each edge, each in bit order. A slice's
# groups face it, and the one that runs past the neighbouring slice stands
# inside the shorter run. The groups that serve both sides stand in the
# middle. clk takes the M7 track nearest the trunk, and the north groups
# before it in the list take the places west of it.
set north_pin_plan {chain0 ray0 ray2 eye0 eye1 rst_n clk reg cfg_clk cfg_rst_n ray3 ray1 chain1}
set south_pin_plan {chain2 fill scan_en top_chains chain3}
set pin_groups {
  chain0 {scan_in[3:6] scan_out[3:6]}
  chain1 {scan_in[7:10] scan_out[7:10]}
  chain2 {scan_in[11:14] scan_out[11:14]}
  chain3 {scan_in[15:18] scan_out[15:18]}
  top_chains {scan_in[0:2] scan_out[0:2]}
  ray0 {ray0_data ray0_valid ray0_ready}
  ray1 {ray1_ready ray1_valid ray1_data}
  ray2 {ray2_data ray2_valid ray2_ready}
  ray3 {ray3_ready ray3_valid ray3_data}
  eye0 {eye0_data eye0_valid}
  eye1 {eye1_data eye1_valid}
  reg {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
  fill {fill_data[0:135] fill_valid fill_ready fill_data[136:271]}
  rst_n {rst_n}
  cfg_clk {cfg_clk}
  cfg_rst_n {cfg_rst_n}
  scan_en {scan_en}
}
set pin_span_margin 0.5
set strap_margin 0.15
set strap_reach 5.0

# Clock pins
# M7's width table allows 0.032, 0.16 and 0.288 um, so the clock pins take
# 0.16. Wider than 0.033 um, a shape needs 0.072 um to its neighbours, which
# closes two M7 tracks on each side. One more is kept free, so the nearest
# M7 pin stands four tracks away.
set clock_pins {clk cfg_clk}
set clock_pin_width 0.16
set clock_pin_clearance 4

# Routing
set signal_layers {M2 M3 M4 M5 M6 M7}
set clock_layers {M4 M5 M6 M7}
set top_routing_layer M7

# Power grid
set supply_pin_layer M9

# Placement
set place_density 0.55

# Scan enable tree
# The die is 31 um taller than release 3.1's, and the root's wire up the
# spine broke the slew limit at the far buffers of the top level (0.389 ns
# against 0.32), so the root is repeated at their centre.
set scan_enable_trunk_repeater 1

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

# The eye outputs' registers stand near the clock's root on the taller die,
# and the integrator's timing of the views read their hold at -0.6 ps at FF
# where the layout read +21.1 ps, so the ECO asks them for 18 ps more.
set eco_output_hold_extra 18
