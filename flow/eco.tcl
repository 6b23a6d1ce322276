# Timing ECO on the routed database by sizing and buffering, with incremental routing
source [file join [file dirname [info script]] common.tcl]

# The functional session starts from the routed database and the shift
# session from its result. Each reads the parasitics that were extracted
# beside its input, because extraction in this session would drop the
# router's patches from the database that it writes.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }

# A second pass mends what the first one's extraction shows: its
# new nets were repaired without parasitics.
set pass [expr {[info exists ::env(PASS)] ? $::env(PASS) : 1}]
set source [expr {$mode eq "func" && $pass == 1 ? "10_detail_route" : "11_eco"}]
set label [expr {$pass == 1 ? $mode : "${mode}_$pass"}]
read_checkpoint $source
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [liberty_files $name] { read_liberty -corner $corner $file }
}
# The parasitics come ahead of the constraints, since the port budgets'
# reference register is chosen from the clock arrivals as the SDC is read.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$source.spef
}
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports $build_dir/reports/eco
file mkdir $reports
set block [ord::get_db_block]

# Slack at both corners and the electrical violations. The fanout count
# crashes the session when no fanout check has run before it, so the
# violator report comes first.
proc census {report} {
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report
  set counts [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  foreach corner {slow fast} {
    dict set counts setup_$corner [sta::worst_slack -scene $corner -max]
    dict set counts setup_tns_$corner [sta::total_negative_slack -scene $corner -max]
    dict set counts hold_$corner [sta::worst_slack -scene $corner -min]
    dict set counts hold_tns_$corner [sta::total_negative_slack -scene $corner -min]
  }
  return $counts
}

proc census_lines {counts} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-6s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [dict get $counts setup_$corner] [dict get $counts setup_tns_$corner] \
      [dict get $counts hold_$corner] [dict get $counts hold_tns_$corner]]
  }
  lappend lines [format "slew %d, capacitance %d, fanout %d violations" \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  return $lines
}

proc failing {counts} {
  foreach key {setup_slow setup_fast hold_slow hold_fast} {
    if {[dict get $counts $key] < 0} { return 1 }
  }
  return [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout] > 0}]
}

# The untouched input is this session's result. A copy keeps its input's
# time, so the checkpoint is touched to stay newer than its make stamp.
proc keep_input {} {
  global build_dir source
  if {$source ne "11_eco"} {
    foreach extension {odb spef} {
      file copy -force $build_dir/$source.$extension $build_dir/11_eco.$extension.tmp
      file rename -force $build_dir/11_eco.$extension.tmp $build_dir/11_eco.$extension
    }
  }
  file mtime $build_dir/11_eco.odb [clock seconds]
}

# Each signal net's pins, to find the nets that the repairs changed.
proc net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

set before [census $reports/${label}_violators_before.txt]
set summary [list "# Written by flow/eco.tcl ($label) from $build_dir/$source.odb, extracted parasitics" "before the ECO"]
lappend summary {*}[census_lines $before]
puts [join $summary \n]

if {![failing $before]} {
  lappend summary "nothing to fix, $source written unchanged as 11_eco"
  write_report $reports/${label}_summary.txt [join $summary \n]
  write_report $reports/${label}_changes.txt "# Written by flow/eco.tcl ($label): no change"
  puts "nothing to fix"
  keep_input
  exit
}

# decaps out
# They fill most of the free sites, so they come out for the repairs. Once
# the new and resized cells are legal, each goes back to its old place
# unless a cell now stands there: a decap field laid anew would change the
# neighbours of routed pins all over the block.
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $decap_masters} continue
  lassign [$inst getLocation] x y
  lappend decaps [list [$inst getName] $master $x $y [$inst getOrient]]
  odb::dbInst_destroy $inst
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set terminals [net_terminals]

# repairs
# Unchanged nets keep their extracted parasitics, and the nets that the
# repairs make get none (EST-0027), so the margins are small. The figures
# after the ECO come from a new extraction.
set hold_margin 5
set_wire_parasitics
global_route -start_incremental
if {$pass == 1} {
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
} else {
  # hold buffers by hand
  # Once it has changed a net, repair_timing judges the rest on wire-load
  # estimates, and it passed over the last short scan path that the first
  # pass left (run eco-1). Each pin still short of the margin gets a
  # delay buffer of its own, unless its setup slack cannot take one.
  set hold_buffer BUFx2_ASAP7_75t_R
  set short {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
      set pin [get_property $path endpoint]
      dict set short [get_full_name $pin] $pin
    }
  }
  set index 0
  dict for {name pin} $short {
    set setup [get_property $pin slack_max]
    if {$setup < 40} {
      lappend summary "hold at $name left short: setup slack $setup ps"
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $hold_buffer -net [get_full_name $net] -load_pins [list $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend summary "hold buffer eco_hold_$index at $name"
    incr index
  }
}

# changed cells
set added {}
set resized {}
set present {}
set changes [list "# Written by flow/eco.tcl ($label): cells added, resized and removed"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {![dict exists $masters $name]} {
    lappend added $inst
    lappend changes "added   $name $master"
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized $inst
    lappend changes "resized $name [dict get $masters $name] -> $master"
  }
}
set removed 0
dict for {name master} $masters {
  if {![dict exists $present $name]} {
    incr removed
    lappend changes "removed $name $master"
  }
}
write_report $reports/${label}_changes.txt [join $changes \n]
if {![llength $added] && ![llength $resized] && !$removed} {
  lappend summary "the repairs changed nothing, the violations above remain, $source written unchanged as 11_eco"
  write_report $reports/${label}_summary.txt [join $summary \n]
  puts "the repairs changed nothing"
  keep_input
  exit
}

# legalization of the changed cells
# Every other placed cell is locked, so that only new and resized cells move.
set moving {}
foreach inst [concat $added $resized] {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# decaps back
# Cells that moved are binned by row, and a decap that overlaps one stays out.
set taken {}
foreach inst [concat $added $resized] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach decap $decaps {
  lassign $decap name master x y orient
  set overlap 0
  if {[dict exists $taken $y]} {
    set x1 [expr {$x + [$master getWidth]}]
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} { set overlap 1; break }
    }
  }
  if {$overlap} { incr dropped; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
lappend summary "decaps restored $restored, left out under moved cells $dropped"
check_placement -verbose
global_connect
require_supplies

# wires of the changed nets
# A net loses its wire when its pins changed or one of its cells was resized
# or moved. Every other wire stays as routed.
set dirty {}
dict for {name pins} [net_terminals] {
  if {![dict exists $terminals $name] || [dict get $terminals $name] ne $pins} { dict set dirty $name 1 }
}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set dirty [$net getName] 1 }
  }
}
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/${label}_congestion.rpt

# clock routing rules off
# Rerun on a routed database, the router applies the clock nets' double
# spacing to the clock cells' own pins against the rails, and stops at
# about 3,800 markers that no route can mend (run record-4). The clock
# wires keep the spacing that they were routed with.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# incremental detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $reports/${label}_drc.rpt
# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231). By then it has committed part of its work,
# and a second call only routes nets without a wire. So that net and every
# net that the ECO touched lose their wires again, and the routing starts
# again (run eco-1).
for {set attempt 1} {1} {incr attempt} {
  set route_log $reports/${label}_route_$attempt.log
  set route [list detailed_route -output_drc $reports/${label}_drc.rpt -drc_report_iter_step 10 -verbose 1]
  if {![catch {tee -file $route_log $route} message]} break
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} { error $message }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { error $message }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
  puts "DRT-1231 on $pin, its net [[$iterm getNet] getName] rerouted"
  lappend summary "router stopped on $pin without an access point, its net rerouted"
  dict set dirty [[$iterm getNet] getName] 1
  foreach name [dict keys $dirty] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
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

# parasitics of the result, for the next session and the figures after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/11_eco.spef
}
set after [census $reports/${label}_violators_after.txt]
set lines [list "after the ECO" {*}[census_lines $after] \
  "cells added [llength $added], resized [llength $resized], removed $removed, nets rerouted [dict size $dirty]" \
  "router violations: $violations" "antenna violations: $antennas"]
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${label}_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${label}_hold_$corner.txt
}
write_report $reports/${label}_summary.txt [join [concat $summary $lines] \n]
puts [join $lines \n]
