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

# early Liberty model
# write_timing_model gives each output one clock-to-output delay, the late
# one, which hides hold misses at the chip's registers behind the outputs.
# The early view, for read_liberty -min, takes each output's arcs lowered by
# the gap between its late and its early arrival, measured without derates.
unset_timing_derate
unset_path_exceptions -to [get_ports scan_out*]
set gaps {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {edge option} {rise -rise_to fall -fall_to} {
    set arrivals {}
    foreach side {max min} {
      foreach path [find_timing_paths $option $port -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1] {
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    if {[llength $arrivals] == 2} { dict set gaps $name $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}] }
  }
}

set channel [open $views/${design_top}_$corner.lib]
set early {}
set type ""
set table ""
set arcs 0
set lowered 0
foreach line [split [string trimright [read $channel]] \n] {
  if {[regexp {^library \((\S+)\) \{$} $line -> name]} { set line "library (${name}_early) \{" }
  if {[regexp {^\s+pin\("(.+)"\) \{$} $line -> pin]} { set type "" }
  if {[regexp {^\s+timing_type : (\w+);$} $line -> type] && $type in {rising_edge falling_edge}} { incr arcs }
  regexp {^\s+(\w+)\((template_\d+|scalar)\) \{$} $line -> table
  if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set edge [string range $table 5 end]
    if {![dict exists $gaps $pin $edge]} { error "early view: no early and late arrival at $pin ($edge)" }
    set gap [dict get $gaps $pin $edge]
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value - $gap}] }] ,]$tail
    incr lowered
  }
  lappend early $line
}
close $channel
if {!$arcs || $lowered != 2 * $arcs} { error "early view: $lowered delay tables lowered for $arcs clock-to-output arcs" }
write_report $views/${design_top}_${corner}_early.lib [join $early \n]
puts "wrote $views/${design_top}_${corner}_early.lib, $arcs clock-to-output arcs lowered"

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
