# Timing ECO on the routed database by sizing and buffering, with incremental routing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_census.tcl]

# The functional session at SS starts from the routed database and every
# other session from the result before it. Each reads the parasitics that
# were extracted beside its input, because extraction in this session would
# drop the router's patches from the database that it writes.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} { error "CORNER must be slow or fast, not $corner" }

# A second pass mends what the first one's extraction shows: its
# new nets were repaired without parasitics.
set pass [expr {[info exists ::env(PASS)] ? $::env(PASS) : 1}]
set source [expr {$mode eq "func" && $corner eq "slow" && $pass == 1 ? "10_detail_route" : "11_eco"}]
set label [eco_label $mode $corner $pass]
read_checkpoint $source

# one corner a session
# The port budgets count from the register nearest the mean clock arrival,
# chosen as the SDC is read, so the parasitics come first. With two corners
# loaded that register is chosen for both at once, and the budgets then
# differ from sign-off's by up to 4 ps (run eco-3).
define_corners $corner
foreach file [liberty_files [dict get {slow SS fast FF} $corner]] { read_liberty -corner $corner $file }
read_spef -corner $corner $build_dir/$source.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports $build_dir/reports/eco
file mkdir $reports
set block [ord::get_db_block]
file delete $build_dir/11_eco_edit.odb $build_dir/11_eco_retry.txt

# hold is judged against the margin that the chip's timing needs
set hold_margin 7
proc failing {counts} {
  global corner hold_margin
  if {[dict get $counts setup_$corner] < 0 || [dict get $counts hold_$corner] < $hold_margin} { return 1 }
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

set before [census $reports/${label}_violators_before.txt $corner]
set summary [list "# Written by flow/eco.tcl ($label) from $build_dir/$source.odb, extracted parasitics" "before the ECO"]
lappend summary {*}[census_lines $before $corner]
puts [join $summary \n]

# setup at SS seen from FF
# A session at FF cannot see setup at SS, so the SS session ahead of it
# lists the endpoints with less than 40 ps of setup there, and their nets
# take no hold buffer at FF.
set guard_file $reports/${mode}_setup_guard.txt
if {$corner eq "slow"} {
  write_setup_guard $guard_file
  set guarded {}
} else {
  set guarded [read_setup_guard $guard_file]
}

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
set_wire_parasitics
global_route -start_incremental
if {$pass == 1} {
  set guarded_nets [guarded_nets $guarded]
  if {[llength $guarded_nets]} { set_dont_touch $guarded_nets }
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  if {[llength $guarded_nets]} { unset_dont_touch $guarded_nets }
} else {
  # hold buffers by hand
  # Once it has changed a net, repair_timing judges the rest on wire-load
  # estimates, and it passed over the last short scan path that the first
  # pass left (run eco-1). Each pin still short of the margin gets a
  # delay buffer of its own, unless its setup slack cannot take one.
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
    set setup [get_property $pin slack_max]
    if {$setup < 40} {
      lappend summary "hold at $name left short: setup slack $setup ps"
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $hold_buffer -net [get_full_name $net] -load_pins [list $pin] \
      -buffer_name eco_hold_${label}_$index -net_name eco_hold_net_${label}_$index
    lappend summary "hold buffer eco_hold_${label}_$index at $name"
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

# routing in sessions of their own
# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231), and a second call in the same session works
# only where a net has no wire, so it never goes back to the markers of the
# first (run record-5). The edited database is written here, and
# flow/eco_route.tcl routes it, each try in a fresh session from this
# checkpoint.
lappend summary "cells added [llength $added], resized [llength $resized], removed $removed, nets rerouted [dict size $dirty]"
write_report $reports/${label}_summary.txt [join $summary \n]
write_checkpoint 11_eco_edit
