# Stand-alone SDC of one mode at one corner (MODE, CORNER) for the integration
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set views $build_dir/views
set spef $build_dir/final/$design_top.spef
file mkdir $views

# the mode's constraints as the flow reads them
read_libraries $corner
read_checkpoint final/$design_top
read_spef $spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# reference pins and their arrivals
# The port delays of the block's own constraints count from the clock
# arrival at the register nearest the registers' mean. The same register
# is found here among the rising-edge registers of each clock, by the
# arrival midway between early and late. That arrival goes into each delay
# as a number: the late arrival for -max and the early one for -min, which
# is how the timer takes a reference pin.
proc reference_register {clock mean} {
  set ranked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] [get_full_name $pin] $early $late]
  }
  if {![llength $ranked]} { error "no rising-edge register on $clock" }
  return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end]
}

set arrivals {}
foreach line [split [read_text constraints/$mode.sdc] \n] {
  if {![regexp {^set \w+ \[at_mean_arrival (\w+)\]$} $line -> clock] || [dict exists $arrivals $clock]} continue
  set mean [mean_clock_arrival $clock]
  lassign [reference_register $clock $mean] pin early late
  dict set arrivals $clock [dict create pin $pin early $early late $late mean $mean]
}
if {![dict size $arrivals]} { error "constraints/$mode.sdc set no port delay against a reference pin" }

# one delay command with the reference pin written out
proc numeric_delay {command clock side value objects} {
  global arrivals
  set offset [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
  set delay [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
  return [format "%s -clock %s -%s %.1f %s" $command $clock $side $delay $objects]
}

# constraints/MODE.sdc with common.sdc inlined and the sign-off helper left out
set lines {}
foreach line [split [read_text constraints/$mode.sdc] \n] {
  if {[regexp {^source .*common\.sdc\]$} $line]} {
    foreach inner [split [string trim [join [lrange [split [read_text constraints/common.sdc] \n] 1 end] \n]] \n] {
      lappend lines $inner
    }
  } else {
    lappend lines $line
  }
}

set clock_of {}
set output {}
foreach line $lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    dict set clock_of $variable $clock
    continue
  }
  if {$line eq "source /opt/signoff/sdc.tcl"} continue
  if {$line eq "# port budgets from the registers' mean clock arrival"} {
    lappend output "# port budgets from the registers' mean clock arrival"
    lappend output "# Each delay counts from its clock port. The clock arrival at the register"
    lappend output "# nearest the registers' mean at $corner is added to the input delays and"
    lappend output "# taken off the output delays, the late arrival in -max and the early one"
    lappend output "# in -min."
    dict for {clock values} $arrivals {
      lappend output [format "#   %-8s %s, %.1f ps early, %.1f ps late (mean of the registers %.1f ps)" $clock \
        [dict get $values pin] [dict get $values early] [dict get $values late] [dict get $values mean]]
    }
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay) \{\*\}\$(\w+) (?:-(max|min) )?(\S+) (.*)$} $line -> command variable side value objects]} {
    if {![dict exists $clock_of $variable]} { error "constraints/$mode.sdc: no clock for \$$variable in: $line" }
    set clock [dict get $clock_of $variable]
    foreach one [expr {$side eq "" ? {max min} : [list $side]}] {
      lappend output [numeric_delay $command $clock $one $value $objects]
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s|\{\*\}} $line]} {
    error "constraints/$mode.sdc: cannot write out for the integration: $line"
  }
  lappend output $line
}

# The delays above hold the routed tree's arrivals, so the clocks must be
# propagated wherever this file is read.
set last [lindex [lsearch -all -regexp $output {^set_clock_uncertainty }] end]
if {$last eq ""} { error "constraints/$mode.sdc sets no clock uncertainty" }
set output [linsert $output [expr {$last + 1}] "set_propagated_clock \[all_clocks\]"]

# OpenSTA's clock gate model, as in the flow's own sessions
while {[lindex $output end] eq ""} { set output [lrange $output 0 end-1] }
if {$mode eq "shift"} {
  lappend output "" "# clock gates while shifting"
  lappend output "# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1,"
  lappend output "# which leaves every gated register untimed. The gates' SE pins are held at"
  lappend output "# 0 instead. The registers see the same clock, and the scan multiplexers"
  lappend output "# stay in shift."
  lappend output {set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]}
}

set output [linsert $output 0 \
  "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc and the routed $design_top at $corner"]
write_report $views/${design_top}_${mode}_$corner.sdc [join $output \n]

# clock arrival table
# Each session replaces its own rows, so the table holds every mode and
# corner written so far.
set table $views/clock_arrival.txt
set rows {}
if {[file exists $table]} {
  foreach line [split [read_text $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[lindex $line 0] eq $mode && [lindex $line 2] eq $corner} continue
    lappend rows $line
  }
}
dict for {clock values} $arrivals {
  lappend rows [format "%-6s %-8s %-3s %8.1f %8.1f %8.1f %8.1f  %s" $mode $clock $corner [dict get $values mean] \
    [expr {([dict get $values early] + [dict get $values late]) / 2}] [dict get $values early] [dict get $values late] \
    [dict get $values pin]]
}
write_report $table [join [concat \
  [list "# Written by flow/handoff_sdc.tcl from the routed $design_top, clock arrivals in ps" \
    "# mode  clock    corner mean   reference  early     late     reference pin"] \
  [lsort $rows]] \n]
puts "wrote $views/${design_top}_${mode}_$corner.sdc"

# input slews under the SDC's drivers, which flow/views.tcl gives the
# Liberty views in place of the drivers themselves
if {$mode eq "func"} {
  set slews [list "# Written by flow/handoff_sdc.tcl: port, slew max rise, max fall, min rise, min fall (ps) at $corner"]
  foreach port [all_inputs] {
    lappend slews [list [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
      [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
  }
  write_report $build_dir/reports/views/input_slews_$corner.txt [join $slews \n]
}
