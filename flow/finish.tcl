# Fill, final database, DEF, netlist and parasitics
source [file join [file dirname [info script]] common.tcl]

read_checkpoint 11_eco
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [liberty_files $name] { read_liberty -corner $corner $file }
}
set reports $build_dir/reports/final
file mkdir $reports $build_dir/final

# filler cells
# Plain fillers close the gaps that the decaps left, in the Vt flavour of
# each gap's neighbours. The taps stay where the floorplan put them.
filler_placement $filler_masters
check_placement -verbose
set fill {decaps 0 fillers 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    dict incr fill fillers
  } elseif {$master in $decap_masters} {
    dict incr fill decaps
  }
}
global_connect
require_supplies

# The router's patches are lost once parasitics are extracted, so the
# database and the DEF are written first.
write_checkpoint final/$design_top
write_def $build_dir/final/$design_top.def
write_verilog -remove_cells [concat $filler_masters $decap_masters [list $tap_cell]] $build_dir/final/$design_top.v

# parasitics, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design_top.spef

# final constraints
# The parasitics come ahead of the SDC, whose port budgets count from the
# register nearest the mean clock arrival as it is read.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/$design_top.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build_dir/final/$design_top.sdc

set lines [list "# Written by flow/finish.tcl from $build_dir/11_eco.odb" \
  [format "decap cells %d, filler cells %d, instances in all %d" [dict get $fill decaps] [dict get $fill fillers] \
    [llength [[ord::get_db_block] getInsts]]]]
tee -quiet -file $reports/wire_length.txt {report_wire_length -detailed_route -summary}
write_report $reports/fill.txt [join $lines \n]
puts [join $lines \n]
report_design_area
