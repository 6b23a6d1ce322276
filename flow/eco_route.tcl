# Incremental detailed route of the ECO's edited database, then extraction
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_census.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set pass [expr {[info exists ::env(PASS)] ? $::env(PASS) : 1}]
set label [eco_label $mode $corner $pass]
set reports $build_dir/reports/eco
if {![file exists $build_dir/11_eco_edit.odb]} {
  puts "no edited database, nothing to route"
  exit
}
read_checkpoint 11_eco_edit
set block [ord::get_db_block]

# nets that the router stopped on in earlier tries
set retry_file $build_dir/11_eco_retry.txt
set retried {}
if {[file exists $retry_file]} {
  set channel [open $retry_file]
  set retried [split [string trim [read $channel]] \n]
  close $channel
}
foreach name $retried {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of $retry_file not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# detailed route
# On DRT-1231 the pin's net is listed and the session stops with status 3,
# so that make starts the next try from the edited database.
set attempt [expr {[llength $retried] + 1}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $reports/${label}_drc.rpt
set route_log $reports/${label}_route_$attempt.log
set route [list detailed_route -output_drc $reports/${label}_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[catch {tee -file $route_log $route} message]} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} { error $message }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { error $message }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
  set channel [open $retry_file a]
  puts $channel [[$iterm getNet] getName]
  close $channel
  puts "DRT-1231 on $pin: its net [[$iterm getNet] getName] loses its wire in the next try"
  exit 3
}
set violations 0
if {[file exists $reports/${label}_drc.rpt]} {
  set channel [open $reports/${label}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/${label}_antennas.txt]
if {$violations || $antennas} { error "ECO routing is not clean: $violations router and $antennas antenna violations" }
if {![design_is_routed]} { error "some nets are not routed after the ECO" }
write_checkpoint 11_eco
file delete $build_dir/11_eco_edit.odb $retry_file

# parasitics of the result, for the next session and the figures after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_eco.spef

# timing after, at the session's corner
define_corners $corner
foreach file [liberty_files [dict get {slow SS fast FF} $corner]] { read_liberty -corner $corner $file }
read_spef -corner $corner $build_dir/11_eco.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set after [census $reports/${label}_violators_after.txt $corner]
set lines [list "after the ECO" {*}[census_lines $after $corner]]
foreach name $retried {
  lappend lines "router stopped on a pin of $name without an access point, its wire destroyed and routed again"
}
lappend lines "router violations: $violations" "antenna violations: $antennas"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${label}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${label}_hold.txt
if {$corner eq "slow"} { write_setup_guard $reports/${mode}_setup_guard.txt }
set channel [open $reports/${label}_summary.txt a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
