# Slack at the session's corners and the electrical violations. The fanout
# count crashes the session when no fanout check has run before it, so the
# violator report comes first.
proc census {report corners} {
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report
  set counts [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  foreach corner $corners {
    dict set counts setup_$corner [sta::worst_slack -scene $corner -max]
    dict set counts setup_tns_$corner [sta::total_negative_slack -scene $corner -max]
    dict set counts hold_$corner [sta::worst_slack -scene $corner -min]
    dict set counts hold_tns_$corner [sta::total_negative_slack -scene $corner -min]
  }
  return $counts
}

proc census_lines {counts corners} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%-6s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [dict get $counts setup_$corner] [dict get $counts setup_tns_$corner] \
      [dict get $counts hold_$corner] [dict get $counts hold_tns_$corner]]
  }
  lappend lines [format "slew %d, capacitance %d, fanout %d violations" \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  return $lines
}

proc eco_label {mode corner pass} {
  return [expr {$pass == 1 ? "${mode}_$corner" : "${mode}_${corner}_$pass"}]
}

# endpoints with less than 40 ps of setup at SS
proc write_setup_guard {file} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 40] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  write_report $file [join [concat [list "# Written by flow/eco.tcl: endpoints under 40 ps of setup slack at SS"] [lsort -unique $names]] \n]
}

proc read_setup_guard {path} {
  if {![file readable $path]} { error "no setup guard from the SS session: $path" }
  set channel [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*]
  close $channel
  return $names
}

# the nets into the guarded endpoints
proc guarded_nets {names} {
  set nets {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { error "setup guard: $name not found" }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net]} { lappend nets $net }
  }
  return $nets
}
