# Spine derates, drivers, loads, crossings and resets of the R64 derivative

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the slices have a typical view only, so they are derated by 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [delete_from_list [all_inputs] [get_ports {clk cfg_clk}]]
set_load 4 [all_outputs]

# clk and cfg_clk are asynchronous. Every path between them ends on a two-flop synchronizer or on
# handshake data held stable while the request is up, so it is bounded by one core period and has no hold check.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# rst_n and cfg_rst_n may change at any time and reach only the reset synchronizers in the spine,
# so each is bounded by one core period from its port and has no hold check.
# Each also gets an input delay of zero on its own clock, so that the synchronizer's first stage
# is a timed endpoint, which the bound then replaces.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
