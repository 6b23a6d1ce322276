# Timing repair of the functional ECO, one mode and corner a session, on the new cells and nets only
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow eco_census.tcl]
source [file join [file dirname [info script]] decaps.tcl]

set mode $::env(MODE)
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "CORNER must be slow or fast, not $corner" }
set pass $::env(PASS)
set label repair_[eco_label $mode $corner $pass]
read_checkpoint 11_eco

# one corner a session, parasitics ahead of the SDC
define_corners $corner
foreach file [liberty_files [dict get {slow SS fast FF} $corner]] { read_liberty -corner $corner $file }
read_spef -corner $corner $build_dir/11_eco.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports $build_dir/reports/eco
file mkdir $reports
set block [ord::get_db_block]
file delete $build_dir/11_eco_edit.odb $build_dir/11_eco_retry.txt

set hold_margin 7
proc failing {counts} {
  global corner hold_margin
  if {[dict get $counts setup_$corner] < 0 || [dict get $counts hold_$corner] < $hold_margin} { return 1 }
  return [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout] > 0}]
}

# start cells stay as released
# The patch lists the start cells. Every other cell may be sized.
set channel [open $build_dir/reports/patch/start_cells.txt]
set start_names [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*]
close $channel
set start {}
foreach name $start_names { dict set start $name 1 }
set frozen_cells {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  if {[dict exists $start $name]} { lappend frozen_cells $inst }
}
set before [census $reports/${label}_violators_before.txt $corner]
set summary [list "# Written by eco/flow/repair.tcl ($label) from $build_dir/11_eco.odb, extracted parasitics" "before the repair"]
lappend summary {*}[census_lines $before $corner]
puts [join $summary \n]

# setup at SS seen from FF
# The routing session after each SS repair lists the endpoints with less
# than 40 ps of setup at SS, and their nets take no hold buffer at FF.
set guard_file $reports/${mode}_setup_guard.txt
if {$corner eq "slow"} {
  write_setup_guard $guard_file
  set guarded {}
} else {
  set guarded [read_setup_guard $guard_file]
}

if {![failing $before]} {
  lappend summary "nothing to fix"
  write_report $reports/${label}_summary.txt [join $summary \n]
  puts "nothing to fix"
  exit
}

# repairs
set_wire_parasitics
global_route -start_incremental
# Start cells are held on the database objects: flattened names with
# brackets, given to get_cells as a list, match nothing and only warn. Their
# nets stay open to buffers, since the rerouting around the patch moves
# clock arrivals by a picosecond or two and endpoints elsewhere can fall
# under the hold margin (run eco1-1).
foreach inst $frozen_cells { $inst setDoNotTouch 1 }
set held_cells [llength [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? 1 : [continue]} }]]
if {$held_cells != [llength $frozen_cells]} {
  error "dont_touch on $held_cells of [llength $frozen_cells] start cells"
}
lappend summary "dont_touch on $held_cells start cells"
if {$pass == 1} {
  set guarded_nets [guarded_nets $guarded]
  if {[llength $guarded_nets]} { set_dont_touch $guarded_nets }
  # repair_design stops (RSZ-3006) where it would buffer a net with a
  # start cell among its loads, so a stop is written down and the session
  # goes on to the setup and hold repairs.
  if {[catch {repair_design} message]} {
    lappend summary "repair_design stopped: $message"
  }
  repair_timing -setup -setup_margin 5 -verbose
  if {[llength $guarded_nets]} { unset_dont_touch $guarded_nets }
}

# A buffer ahead of a load rewires the load's pin, which dont_touch on the
# load refuses, so the start cells are released for the hand buffers.
foreach inst $frozen_cells { $inst setDoNotTouch 0 }

# hold buffers by hand
# repair_timing -hold puts its buffer at the driver, and stops with
# RSZ-3009 when the driver is a start cell (run eco1-1). Each pin short of
# the margin gets a delay buffer of its own ahead of it instead, unless its
# setup slack at SS cannot take one.
set hold_buffer BUFx2_ASAP7_75t_R
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
  set pin [get_property $path endpoint]
  dict set short [get_full_name $pin] $pin
}
set index 0
dict for {name pin} $short {
  if {$name in $guarded} {
    lappend summary "hold at $name left short: setup slack at SS under 40 ps"
    continue
  }
  if {$corner eq "slow" && [get_property $pin slack_max] < 40} {
    lappend summary "hold at $name left short: setup slack [get_property $pin slack_max] ps"
    continue
  }
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell $hold_buffer -net [get_full_name $net] -load_pins [list $pin] \
    -buffer_name eco1_hold_${label}_$index -net_name eco1_hold_net_${label}_$index
  lappend summary "hold buffer eco1_hold_${label}_$index at $name"
  incr index
}

# changed cells
set added {}
set resized {}
set changes [list "# Written by eco/flow/repair.tcl ($label): cells added and resized"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    lappend changes "added   $name $master"
  } elseif {[dict get $masters $name] ne $master} {
    if {[dict exists $start $name]} { error "start cell $name resized" }
    lappend resized $inst
    lappend changes "resized $name [dict get $masters $name] -> $master"
  }
}
if {[dict size $masters] + [llength $added] != [llength [$block getInsts]]} {
  error "cells were removed by the repair"
}
write_report $reports/${label}_changes.txt [join $changes \n]
if {![llength $added] && ![llength $resized]} {
  lappend summary "the repairs changed nothing, the violations above remain"
  write_report $reports/${label}_summary.txt [join $summary \n]
  puts "the repairs changed nothing"
  exit
}

# legalization with every other cell locked
set moving {}
foreach inst [concat $added $resized] {
  dict set moving [$inst getName] 1
}
set decaps [decaps_out]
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
set dropped [decaps_back $decaps [concat $added $resized] $reports/repair_decaps_removed.txt]
lappend summary "decaps removed under new cells $dropped"
check_placement -verbose
global_connect
require_supplies

# wires of the changed nets
set dirty {}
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
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

lappend summary "cells added [llength $added], resized [llength $resized], nets rerouted [dict size $dirty]"
write_report $reports/${label}_summary.txt [join $summary \n]
write_checkpoint 11_eco_edit
