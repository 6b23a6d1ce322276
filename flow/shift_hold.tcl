# Hold repair in scan shift, after the functional repair of the clock tree stage
source [file join [file dirname [info script]] common.tcl]

# OpenSTA keeps one mode's constraints a session, so shift gets a session of
# its own. Only shift paths (scan inputs, QN to the next SI) are new here; the
# functional paths were repaired with the tree.
read_checkpoint 8_cts

# cell mirroring
# optimize_mirroring at the end of the tree's session, after its repairs,
# mirrored a few cells more or fewer from run to run at one thread count and
# on the same placement. On a database just read it repeats exactly, so it
# runs here, ahead of everything else.
optimize_mirroring

define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [liberty_files $name] { read_liberty -corner $corner $file }
}
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports $build_dir/reports/shift_hold
file mkdir $reports

proc hold_summary {stage} {
  set line [format "%-13s hold WNS slow %7.1f ps fast %7.1f ps, TNS slow %8.1f ps fast %8.1f ps" $stage \
    [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min] \
    [sta::total_negative_slack -scene slow -min] [sta::total_negative_slack -scene fast -min]]
  puts $line
  return $line
}
set summary [list "# Written by flow/shift_hold.tcl from $build_dir/8_cts.odb, shift mode"]
lappend summary [hold_summary "before repair"]
set before [llength [[ord::get_db_block] getInsts]]

# Legalizing the new buffers moves them, so further passes mend what that
# opens again.
for {set pass 1} {$pass <= 4} {incr pass} {
  if {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min]) >= 0} break
  repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40 -verbose
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -placement

lappend summary [hold_summary "after repair"]
lappend summary "cells added: [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.txt
}
write_report $reports/summary.txt [join $summary \n]

write_checkpoint 8_shift_hold
