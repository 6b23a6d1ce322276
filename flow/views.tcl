# Hand-off views of the routed block at one corner (CORNER = SS, TT or FF)
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views $build_dir/views
set spef $build_dir/final/$design_top.spef
file mkdir $views
read_libraries $corner
read_checkpoint final/$design_top
read_spef $spef

# write_timing_model counts an input's driving cell into every arc from it,
# the clock ports' too, so the views are written without the SDC's drivers.
# Every input gets the slew that its driver gives instead, as
# flow/handoff_sdc.tcl measured it, since ideal edges at the clock ports
# make the views' clock arrivals early. write_timing_model also sets the
# derates aside, so the arcs are nominal.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

set channel [open $build_dir/reports/views/input_slews_$corner.txt]
set slews {}
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] { dict set slews [lindex $line 0] [lrange $line 1 end] }
close $channel
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $slews $name]} { error "no input slew measured for $name" }
  lassign [dict get $slews $name] max_rise max_fall min_rise min_fall
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -max $max_fall $port
  set_input_transition -rise -min $min_rise $port
  set_input_transition -fall -min $min_fall $port
}
read_spef $spef

# Liberty model
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
puts "wrote $views/${design_top}_$corner.lib"

# abstract LEF, written once
# The supply pins keep only their straps on the top layer, where the chip's
# grid lands. Their rails, lower straps and vias lie under the full-area
# obstructions, so a router at the top never takes them for pin shapes.
if {$corner eq $slow_corner} {
  set raw $views/$design_top.lef.raw
  write_abstract_lef -bloat_occupied_layers $raw
  set supplies {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
  }
  set channel [open $raw]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set via ""
  set supply ""
  set layer ""
  set straps {}
  foreach line $lines {
    if {$via ne ""} {
      if {$line eq "END $via"} { set via "" }
      continue
    }
    if {[regexp {^VIA (\S+)$} $line -> via]} continue
    if {[regexp {^  PIN (\S+)$} $line -> pin] && $pin in $supplies} { set supply $pin }
    if {$supply ne ""} {
      if {$line eq "  END $supply"} {
        set supply ""
        set layer ""
      } elseif {[regexp {^\s+VIA } $line]} {
        continue
      } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$layer ne $top_routing_layer} continue
      } elseif {[regexp {^\s+RECT } $line]} {
        if {$layer ne $top_routing_layer} continue
        dict incr straps $supply
      }
    }
    lappend kept $line
  }
  foreach net $supplies {
    if {![dict exists $straps $net]} { error "abstract LEF: $net has no $top_routing_layer shapes" }
    puts "abstract LEF: $net, [dict get $straps $net] $top_routing_layer straps as pin shapes"
  }
  if {[lsearch -regexp $kept {^\s+VIA }] >= 0} { error "abstract LEF: a via remains after the supply pins were trimmed" }
  write_report $views/$design_top.lef [string trimright [join $kept \n]]
  file delete $raw
}
