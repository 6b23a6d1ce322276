# binner_fast, scan shift mode of the 1.1 GHz grade (ps, fF)
# Release 1.1's constraints/shift.sdc: scan shift stays at 100 MHz.

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable is held high while shifting.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# core clock ports and chains
set core [at_mean_arrival clk]
set core_inputs [get_ports {vtx_tvalid vtx_tlast vtx_tdata[*] lw_ready}]
set core_outputs [get_ports {vtx_tready lw_valid lw_data[*] lw_keep[*]}]
set_input_delay {*}$core -max 4000 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core -max 4000 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core -min 0 [concat $core_outputs $core_scan_outputs]

# register clock ports and chains
set register [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register -max 4000 [concat $register_inputs $register_scan_inputs]
set_input_delay {*}$register -min 0 [concat $register_inputs $register_scan_inputs]
set_output_delay {*}$register -max 4000 [concat $register_outputs $register_scan_outputs]
set_output_delay {*}$register -min 0 [concat $register_outputs $register_scan_outputs]
