# Detailed route on M2 to M7 and the antenna check
source [file join [file dirname [info script]] common.tcl]

read_checkpoint 9_global_route
set reports $build_dir/reports/detail_route
file mkdir $reports
if {![grt::have_routes]} { error "9_global_route holds no global route" }

# decap cells
# Decaps are placed ahead of the router so that it sees their M1 shapes,
# because decaps added after routing can break spacing to its wires.
# filler_placement fills each gap largest cell first and closes it with
# plain fillers, which are taken out again until finish.tcl fills the rest.
set block [ord::get_db_block]
filler_placement -prefix DECAP_ [concat $decap_masters $filler_masters]
set decaps 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $filler_masters} {
    odb::dbInst_destroy $inst
  } elseif {[$master getName] in $decap_masters} {
    incr decaps
    set decap_area [expr {$decap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
check_placement -verbose
global_connect
require_supplies

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 10 -verbose 1

# router violations left after the last pass
set violations 0
if {[file exists $reports/drc.rpt]} {
  set channel [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# ASAP7's technology LEF has no antenna rules, so any finding here is a
# fault of the set-up rather than of the wiring.
set antennas [check_antennas -report_file $reports/antennas.txt]

set lines [list "# Written by flow/detail_route.tcl from $build_dir/9_global_route.odb" \
  [format "decap cells: %d, %.1f um2" $decaps $decap_area] \
  "router violations: $violations" "antenna violations: $antennas"]
tee -quiet -file $reports/wire_length.txt {report_wire_length -detailed_route -summary}
write_report $reports/summary.txt [join $lines \n]
puts [join $lines \n]
if {$violations || $antennas} { error "routing is not clean: $violations router and $antennas antenna violations" }
if {![design_is_routed]} { error "some nets are not routed" }

write_checkpoint 10_detail_route

# parasitics for the ECO, extracted after the checkpoint is written
# because extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_detail_route.spef
