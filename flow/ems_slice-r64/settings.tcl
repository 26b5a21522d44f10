# Slice settings, R64 derivative

# Floorplan
set top_module ems_slice
set target_utilization 53.0
set utilization_tolerance 1.0

set aspect_min 1.48
set aspect_max 1.52

# Outline in rows and sites, 107.082 x 160.650 um (17,203 um2, aspect 1.50)
# Trial B at global route held 9,108 um2 of cells, taps and arrays, 5,273 um2
# of them standard cells. With release 3.0's growth of about 50 um2 from there
# to the routed slice, 9,160 um2 fill 53.2% of this outline.
set outline_rows 595
set outline_sites 1983

# Routed cell area over the netlist's, with flops at scan size (run G0)
set cell_area_growth 1.09

# Register files
# Sixteen arrays stand in four columns of four. Arrangement B faces all four
# east with a gap across the middle, and A pairs the columns around two shared
# pin channels. A overflowed at global route where the outer pair's wiring
# crosses the inner pair (trials A and B), so the slice takes B.
set sram_masters {fakeregfile_64x64}
set sram_arrangement [expr {[info exists ::env(SRAM_ARRANGEMENT)] ? $::env(SRAM_ARRANGEMENT) : "B"}]
set sram_columns 4
set srams_per_column 4
set sram_channel_width 7.0
set sram_split_gap 16.0
set sram_stack_gap 0.2
set sram_halo 1.0
set sram_row_halo 1.0
set sram_grid_halo 0.2
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Ports
set pin_layer M4
set pin_edge east
set scan_enable_port scan_en
set scan_input_port scan_in
set scan_output_port scan_out
set clock_port clk
set port_buffer BUFx2_ASAP7_75t_R

# Routing
set signal_layers {M2 M3 M4 M5 M6}
set clock_layers {M4 M5 M6}
set top_routing_layer M6

# Power grid
set supply_pin_layer M6
set sram_strap_pitch 1.2
set sram_min_cuts 30
set band_strap_inset 0.3

# Placement
set place_density 0.62

# Scan chains
set scan_chain_count 4
set scan_strip_height 4.0

# Spare groups
set spare_columns 4
set spare_rows 5
set spare_reach 30.0

# Clock tree
set repair_corners {slow fast}
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_cluster_size 20

# Timing repair
set setup_margin 10
set routed_setup_margin 5
set hold_margin 10
set hold_buffer_pattern hold*

# Hold repair may use the delay cells, which the platform bars elsewhere
# They give about 1.8 times a buffer's delay for its area (HB4xp67 against
# BUFx4 at SS).
set hold_cell_patterns {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}

# ECO on the routed slice, against the margins of the routed repair
set eco_setup_margin $routed_setup_margin
set eco_hold_margin $hold_margin

# Fill
set filler_masters {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# Hand-off views
set view_corners {slow typical fast}
set view_suffix {slow ss typical tt fast ff}
