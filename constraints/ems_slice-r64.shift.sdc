# Slice constraints of the R64 derivative, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan enable high: it reaches the scan flops and clock gates unregistered, so only its mode value is timed.
set_case_analysis 1 [get_ports scan_en]

# Derates, drivers and loads
source [file join [file dirname [info script]] ems_slice-r64.sdc]

# Give every port 55% of the period outside the slice
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 5500 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 5500 [all_outputs]
