# Timing of the extracted final design in one mode at one corner (MODE, CORNER)
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $build_dir/reports/final
file mkdir $reports

# one corner a session, parasitics ahead of the SDC, as sign-off reads them
read_libraries $corner
read_checkpoint final/$design_top
read_spef $build_dir/final/$design_top.spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold_${mode}_$corner.txt
report_clock_skew -setup > $reports/skew_${mode}_$corner.txt
# worst paths, with the stages that take the most of the data path
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "no $side path" }
  set slack [get_property $path slack]
  set points [get_property $path points]
  set start [lindex $points 0]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  set stages {}
  set previous [get_property $start arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set label [get_full_name $pin]
    if {![get_property $pin is_port]} { append label " ([get_property [get_cells -of_objects $pin] ref_name])" }
    lappend stages [list [expr {$time - $previous}] $label]
    set previous $time
  }
  set lines [list [format "%s: %s -> %s, slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]]
  lappend lines [format "  arrival %.1f ps at the start point and %.1f ps at the end point, required %.1f ps, %d pins on the way" \
    [get_property $start arrival] $arrival $required [llength $stages]]
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lappend lines [format "  %6.1f ps to %s" {*}$stage]
  }
  return $lines
}
set worst [concat [list "# Written by flow/final_timing.tcl: worst paths, $mode at $corner"] [worst_path max] [worst_path min]]
write_report $reports/worst_${mode}_$corner.txt [join $worst \n]

set line [format "%-5s %-2s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
write_report $reports/timing_${mode}_$corner.txt $line
puts $line
