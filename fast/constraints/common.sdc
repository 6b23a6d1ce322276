# binner_fast, constraints shared by both modes of the 1.1 GHz grade
# Release 1.1's constraints/common.sdc with the crossings bounded by the
# grade's core period, 909 ps.

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation; the SRAMs have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# scan chains
# The flow stitches one clock per chain and gives the register clock's chains
# the top indices, ceil(registers / 400) of them.
set chain_count [llength [get_ports scan_in*]]
set register_chains [expr {([llength [all_registers -clock cfg_clk -cells]] + 399) / 400}]
set core_scan_inputs {}
set core_scan_outputs {}
set register_scan_inputs {}
set register_scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set side [expr {$chain < $chain_count - $register_chains ? "core" : "register"}]
  lappend ${side}_scan_inputs [get_ports scan_in\[$chain\]]
  lappend ${side}_scan_outputs [get_ports scan_out\[$chain\]]
}

# crossings
# Every crossing has its own synchronizer or is held stable and qualified by
# a synchronized level, so one core period bounds it and hold does not apply.
set sync_first_stages [get_pins -hierarchical *stage1*/D]
set request_level [get_cells -hierarchical *register_*.request_level_reg]
set request_fields [get_cells -hierarchical {*register_*.request_we_reg *register_*.request_addr*_reg *register_*.request_wdata*_reg}]
set acknowledge_level [get_cells -hierarchical *register_*.ack_level_reg]
set read_data [get_cells -hierarchical *register_*.read_data*_reg]

# rst_n and cfg_rst_n into their reset synchronizers
# The zero input delays only give the bounded paths a launching clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to $sync_first_stages
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $sync_first_stages

# register request level, cfg_clk into the clk synchronizer
set_max_delay 909 -ignore_clock_latency -from $request_level -to $sync_first_stages
set_false_path -hold -from $request_level -to $sync_first_stages

# address, write data and write flag, held while the request is high
set_max_delay 909 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# acknowledge level, clk into the cfg_clk synchronizer
set_max_delay 909 -ignore_clock_latency -from $acknowledge_level -to $sync_first_stages
set_false_path -hold -from $acknowledge_level -to $sync_first_stages

# read data, held while the acknowledge is high
set_max_delay 909 -ignore_clock_latency -from $read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
