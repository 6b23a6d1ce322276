# Hand-off SDC read alone against the project's constraints (ROLE project or handoff)
set role $::env(ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(CHECK_WORK)
set tech_dir $::env(TECH_DIR)
set view_dir $::env(VIEW_DIR)
set tolerance $::env(SLACK_TOLERANCE)
set figures $work/${mode}_${corner}_project.txt
file mkdir $work

set results {}
proc result {verdict item text} {
  global mode corner
  lappend ::results $verdict
  puts [format "%-6s %-17s %s" $verdict $mode/$corner/$item $text]
}

proc fail {text} {
  global mode corner
  puts "FAIL view-sdc: $mode/$corner: $text"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

# Endpoints that check_setup lists as unconstrained, the timer's warnings
# aside. In the functional mode the scan ports are held by case analysis or
# are false paths, as the flow's own check lets them through.
proc unconstrained {report} {
  global mode
  check_setup -verbose -unconstrained_endpoints > $report
  set found {}
  foreach line [split [read_text $report] \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    if {[string match {\[WARNING STA-*} $line]} continue
    if {$mode eq "func" && [regexp {^scan_(in|out)\[\d+\]$} $line]} continue
    lappend found $line
  }
  return $found
}

# timing as sign-off sets it up
proc time_design {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc worst {side} {
  return [format %.2f [sta::worst_slack -$side]]
}

# worst slack of the paths from the data inputs or to the outputs
proc port_worst {ports side} {
  set option [expr {$ports eq "inputs" ? "-from" : "-to"}]
  set objects [expr {$ports eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
  set slacks {}
  foreach path [find_timing_paths $option $objects -path_delay $side -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  return [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

# figures compared between the two sides
proc figures {} {
  set found [dict create setup [worst max] hold [worst min]]
  foreach ports {inputs outputs} {
    foreach {item side} {setup max hold min} { dict set found ${ports}_$item [port_worst $ports $side] }
  }
  return $found
}

# project's constraints on the final database, figures kept for the hand-off session
if {$role eq "project"} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  set database $build_dir/final/$design_top.odb
  set spef $build_dir/final/$design_top.spef
  if {![file readable $database] || ![file readable $spef]} { fail "cannot read $database and its SPEF" }
  file delete $figures
  read_libraries $corner
  read_checkpoint final/$design_top
  read_spef $spef
  set ::clock_tree_built 1
  if {[catch { read_constraints $mode } message]} { fail $message }
  set_propagated_clock [all_clocks]
  time_design
  read_spef $spef
  set open [unconstrained $work/${mode}_${corner}_project_check_setup.txt]
  set found [figures]
  write_text $figures [join [lmap {item value} $found { list $item $value }] \n]
  puts "REPORT project constraints $mode/$corner: setup [dict get $found setup] ps, hold [dict get $found hold] ps, [llength $open] unconstrained endpoints"
  exit 0
}

# netlist, parasitics and SDC of the views, with no script of the project
set sdc $view_dir/binner_${mode}_$corner.sdc
set netlist $view_dir/binner.v
set spef $view_dir/binner.spef
foreach path [list $sdc $netlist $spef $figures] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set sourced [lsearch -all -inline -regexp [split [read_text $sdc] \n] {^\s*source\s}]
result [expr {[llength $sourced] ? "FAIL" : "PASS"}] sources "[llength $sourced] source commands in $sdc"

read_lef $tech_dir/tech.lef
foreach path [lsort [glob $tech_dir/cells_*.lef $tech_dir/fakeram_*.lef]] { read_lef $path }
foreach path [lsort [glob $tech_dir/lib/$corner/*.lib $tech_dir/lib/macro/*.lib]] { read_liberty $path }
read_verilog $netlist
link_design binner
read_spef $spef

# Objects that the SDC names but that do not exist are only warnings in
# OpenSTA: collect them.
set misses {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} { lappend ::misses "STA-$id $message" }
  ::sta::sta_warn_unchecked $id $message
}
set failed [catch { read_sdc $sdc } message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
if {$failed} { fail "$sdc: $message" }
result [expr {[llength $misses] ? "FAIL" : "PASS"}] unmatched "[llength $misses] names that match nothing[expr {[llength $misses] ? ": [lrange $misses 0 2]" : ""}]"

time_design
read_spef $spef
set open [unconstrained $work/${mode}_${corner}_handoff_check_setup.txt]
result [expr {[llength $open] ? "FAIL" : "PASS"}] unconstrained "[llength $open] unconstrained endpoints[expr {[llength $open] ? ": [lrange $open 0 4]" : ""}]"

set project {}
foreach line [split [string trim [read_text $figures]] \n] { dict set project {*}$line }
dict for {item slack} [figures] {
  set reference [dict get $project $item]
  if {$slack eq "none" || $reference eq "none"} {
    result [expr {$slack eq $reference ? "PASS" : "FAIL"}] $item "worst slack $slack, $reference under the project's constraints"
    continue
  }
  set difference [expr {abs($slack - $reference)}]
  result [expr {$difference <= $tolerance ? "PASS" : "FAIL"}] $item [format "worst slack %.2f ps, %.2f ps under the project's constraints, difference %.2f ps (at most %s)" \
    $slack $reference $difference $tolerance]
}

set failed [llength [lsearch -all $results FAIL]]
if {$failed} {
  puts "FAIL view-sdc: $mode/$corner: $failed of [llength $results] items"
  exit 1
}
puts "PASS view-sdc: $mode/$corner: [llength $results] items"
