# binner_fast, functional mode of the 1.1 GHz grade (ps, fF)
# Release 1.1's constraints/func.sdc with the core clock at 909 ps. The
# port budgets stay in picoseconds, as the specification keeps them.

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable is held low in functional mode; the clock gates' test enables
# and the scan multiplexers follow it.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# vertex stream, west
set core [at_mean_arrival clk]
set vertex_inputs [get_ports {vtx_tvalid vtx_tlast vtx_tdata[*]}]
set_input_delay {*}$core -max 450 $vertex_inputs
set_input_delay {*}$core -min 0 $vertex_inputs
set_output_delay {*}$core -max 450 [get_ports vtx_tready]
set_output_delay {*}$core -min 0 [get_ports vtx_tready]

# list writes, east
set list_outputs [get_ports {lw_valid lw_data[*] lw_keep[*]}]
set_input_delay {*}$core -max 500 [get_ports lw_ready]
set_input_delay {*}$core -min 0 [get_ports lw_ready]
set_output_delay {*}$core -max 500 $list_outputs
set_output_delay {*}$core -min 0 $list_outputs

# register port, north
set register [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports
# The scan inputs are held low outside scan shift. The scan outputs only
# mirror the chains' last flops, which nothing reads while scan_en is low.
set_case_analysis 0 [concat $core_scan_inputs $register_scan_inputs]
set_output_delay {*}$core 0 $core_scan_outputs
set_output_delay {*}$register 0 $register_scan_outputs
set_false_path -to [concat $core_scan_outputs $register_scan_outputs]
