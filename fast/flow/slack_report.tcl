# Setup slack by path class and a histogram of endpoint slack (CHECKPOINT, PARASITICS)
source [file join [file dirname [info script]] common.tcl]

set checkpoint $::env(CHECKPOINT)
set parasitics $::env(PARASITICS)
read_checkpoint $checkpoint
read_libraries
if {$parasitics eq "spef"} {
  read_spef $build_dir/$checkpoint.spef
  set ::clock_tree_built 1
}
read_constraints func
set_wire_parasitics
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
} elseif {$parasitics eq "global_route"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  if {$parasitics eq "placement_propagated"} { set_propagated_clock [all_clocks] }
  estimate_parasitics -placement
}

# path classes, by endpoint and startpoint names
set classes {
  crossbar_enable   {*u_bank_crossbar*} {*}
  bank_forwarding   {*g_bank*pending*} {*}
  bank_pointer      {*g_bank*ptr*} {*}
  bank_other        {*g_bank*} {*}
  packer_to_port    {lw_*} {*}
  port_to_packer    {*u_output_packer*} {lw_ready}
  packer            {*u_output_packer*} {*}
  vertex_port       {vtx_*} {*}
  input_stage       {*u_input_stage*} {*}
  coverage_walker   {*u_coverage_walker*} {*}
  edge_setup        {*u_edge_setup*} {*}
  expander          {*u_expander*} {*}
  assembly          {*u_primitive_assembly*} {*}
  record_queue      {*u_record_queue*} {*}
  register_file     {*u_register_file*} {*}
  frame_control     {*u_frame_control*} {*}
}

# The path ends below must be found after the summary figures: a later
# slack query searches again and frees them.
set lines [list "# Written by fast/flow/slack_report.tcl from $build_dir/$checkpoint.odb" \
  "mode func, corner SS, $parasitics parasitics" \
  [format "setup WNS %.1f ps, TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]] "" \
  [format "%-18s %8s %8s %8s  %s" class endpoints failing "worst" "worst path"]]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200 -sort_by_slack]
set counted {}
foreach {class end_pattern start_pattern} $classes {
  set count 0
  set failing 0
  set worst ""
  foreach path_end $ends {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $counted $end]} continue
    set start [get_full_name [get_property $path_end startpoint]]
    if {![string match $end_pattern $end] || ![string match $start_pattern $start]} continue
    dict set counted $end 1
    set slack [get_property $path_end slack]
    incr count
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
  }
  if {$worst eq ""} {
    lappend lines [format "%-18s %8d %8d %8s" $class 0 0 -]
  } else {
    lappend lines [format "%-18s %8d %8d %8.1f  %s -> %s" $class $count $failing {*}$worst]
  }
}
set rest 0
set rest_failing 0
foreach path_end $ends {
  set end [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $counted $end]} continue
  incr rest
  if {[get_property $path_end slack] < 0} { incr rest_failing }
}
lappend lines [format "%-18s %8d %8d" other $rest $rest_failing] ""

# endpoint slack histogram, 20 ps bins up to 200 ps
set bins {}
foreach path_end $ends {
  set bin [expr {int(floor([get_property $path_end slack] / 20.0)) * 20}]
  dict incr bins $bin
}
lappend lines "endpoints by setup slack (ps, bin start)"
foreach bin [lsort -integer [dict keys $bins]] {
  lappend lines [format "%6d %6d" $bin [dict get $bins $bin]]
}
write_report $build_dir/reports/slack/$checkpoint.txt [join $lines \n]
puts [join $lines \n]
