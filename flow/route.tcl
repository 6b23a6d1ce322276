# Global route on M2 to M7, then repair with its parasitics
source [file join [file dirname [info script]] common.tcl]

read_checkpoint 8_shift_hold
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [liberty_files $name] { read_liberty -corner $corner $file }
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $dont_use_cells
set reports $build_dir/reports/route
file mkdir $reports

proc report_corners {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-6s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "$stage\n[join $lines \n]"
  return $lines
}

# Nothing routes above M7, and the router keeps a quarter of each layer's
# tracks free for detailed routing.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
file delete $reports/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# congestion map
# Global route usage over capacity of M2 to M7 in each tile, in tenths,
# # at 1.0 and above.
set grid [[ord::get_db_block] getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set tile [dbu $congestion_tile]
set layers [lmap layer {M2 M3 M4 M5 M6 M7} {[ord::get_db_tech] findLayer $layer}]
set usage {}
set capacity {}
for {set i 0} {$i < [llength $xs]} {incr i} {
  set column [expr {[lindex $xs $i] / $tile}]
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set key [list [expr {[lindex $ys $j] / $tile}] $column]
    if {![dict exists $usage $key]} {
      dict set usage $key 0.0
      dict set capacity $key 0.0
    }
    foreach layer $layers {
      dict set usage $key [expr {[dict get $usage $key] + [$grid getUsage $layer $i $j]}]
      dict set capacity $key [expr {[dict get $capacity $key] + [$grid getCapacity $layer $i $j]}]
    }
  }
}
set rows [lsort -integer -decreasing -unique [lmap key [dict keys $usage] {lindex $key 0}]]
set columns [lsort -integer -unique [lmap key [dict keys $usage] {lindex $key 1}]]
set map [list "# Written by flow/route.tcl: global route usage over capacity, M2 to M7, in tenths, # at 1.0 and above; north up, $congestion_tile um tiles"]
set worst 0.0
foreach row $rows {
  set line ""
  foreach column $columns {
    set key [list $row $column]
    set ratio [expr {double([dict get $usage $key]) / max(1.0, [dict get $capacity $key])}]
    set worst [expr {max($worst, $ratio)}]
    append line [expr {$ratio >= 1.0 ? "#" : int($ratio * 10)}]
  }
  lappend map $line
}
write_report $reports/congestion_map.txt [join $map \n]

estimate_parasitics -global_routing
set summary [list "# Written by flow/route.tcl from $build_dir/8_shift_hold.odb"]
lappend summary {*}[report_corners "after global route"]

# repair with global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect
require_supplies

# reports
estimate_parasitics -global_routing
lappend summary {*}[report_corners "after repair"]
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.txt
}
tee -quiet -file $reports/wire_length.txt {report_wire_length -global_route -summary}
set overflow [expr {[file exists $reports/congestion_repair_timing.rpt] ? "see $reports/congestion_repair_timing.rpt" : "none"}]
lappend summary "overflow: $overflow" [format "worst tile usage at global route: %.2f" $worst]
write_report $reports/summary.txt [join $summary \n]
report_design_area

write_checkpoint 9_global_route
