# Spine constraints of the R64 derivative, functional mode

# Core and configuration clocks
create_clock -name clk -period 740 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable low: it reaches the scan flops and clock gates unregistered, so only its mode value is timed.
set_case_analysis 0 [get_ports scan_en]

# Derates, drivers, loads, crossings and resets
source [file join [file dirname [info script]] ems_top-r64.sdc]

# Ray ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {ray*_valid ray*_data}]
set_input_delay {*}$outside -max 300 [get_ports {ray*_valid ray*_data}]
set_output_delay {*}$outside -min 0 [get_ports ray*_ready]
set_output_delay {*}$outside -max 300 [get_ports ray*_ready]

# Fill port
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data}]
set_input_delay {*}$outside -max 400 [get_ports {fill_valid fill_data}]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]
set_output_delay {*}$outside -max 400 [get_ports fill_ready]

# Eye ports
set_output_delay {*}$outside -min 0 [get_ports {eye*_valid eye*_data}]
set_output_delay {*}$outside -max 333 [get_ports {eye*_valid eye*_data}]

# Core scan chains, beside fill on the south edge, on the eye budget
set core_scan_in [delete_from_list [get_ports scan_in[*]] [get_ports scan_in[2]]]
set core_scan_out [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[2]]]
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$outside -max 333 $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max 333 $core_scan_out

# Register port
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$outside -max 4000 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$outside -max 4000 [get_ports {reg_ack reg_rdata}]

# Configuration scan chain
set_input_delay {*}$outside -min 0 [get_ports scan_in[2]]
set_input_delay {*}$outside -max 4000 [get_ports scan_in[2]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[2]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[2]]
