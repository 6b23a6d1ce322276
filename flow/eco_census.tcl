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
