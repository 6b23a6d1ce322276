# Clock report: insertion delay, skew, clock pin slew and hold buffers
source [file join [file dirname [info script]] common.tcl]

# One corner a session: skew and insertion delay at SS, slew at TT.
set checkpoint $::env(CHECKPOINT)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
if {$checkpoint eq "final"} {
  read_db $build_dir/final/$design_top.odb
} else {
  read_checkpoint $checkpoint
}
read_libraries $corner
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_parasitics
# At placement the clock wires are estimated on M5, as the tree builder
# does. The platform's own clock estimate (51 ohm/um) spread 7,185 arrivals
# by 14 ps (one sigma) against global route, the M5 estimate by 4 ps.
switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route { estimate_parasitics -global_routing }
  spef { read_spef $build_dir/final/$design_top.spef }
  default { error "unknown parasitics $parasitics" }
}
set reports $build_dir/reports/clock
file mkdir $reports

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# every register and macro clock pin of each clock, clock gates aside
# Port registers: those that a port reaches through logic alone, or that
# reach a port so.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}
set block [ord::get_db_block]
set port_registers {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]] || [$term getName] in {clk cfg_clk} || [$term getSigType] in {POWER GROUND}} continue
  set nets [list [$term getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$term getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { lappend port_registers $inst; continue }
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_register $inst]} { lappend port_registers $inst; continue }
      foreach in [$inst getITerms] { if {[$in isInputSignal]} { lappend nets [$in getNet] } }
    }
  }
}
set port_registers [lsort -unique $port_registers]

set lines [list "# Written by flow/clock_report.tcl from $checkpoint at $corner, $parasitics parasitics"]
set slew_limit 60.0
foreach clock {clk cfg_clk} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name !~ ICG*" [all_registers -clock $clock -cells]] -filter "is_clock"]
  if {![llength $pins]} { error "no clock pins on $clock" }
  set arrivals {}
  set slews {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
      error "no arrival or slew at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    lappend slews [list $slew [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set slews [lsort -real -index 0 $slews]
  set values [lmap item $arrivals {lindex $item 0}]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  lappend lines [format "%-7s %5d clock pins: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $clock [llength $pins] [lindex $low 0] $mean [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}]]
  lappend lines [format "%-7s arrival percentiles 1/5/50/95/99: %.1f %.1f %.1f %.1f %.1f ps" $clock \
    {*}[lmap fraction {0.01 0.05 0.5 0.95 0.99} {percentile $values $fraction}]]
  lappend lines [format "%-7s earliest %s, latest %s" $clock [lindex $low 1] [lindex $high 1]]
  set over 0
  foreach item $slews { if {[lindex $item 0] > $slew_limit} { incr over } }
  lappend lines [format "%-7s clock pin slew max %.1f ps at %s, %d pins over %.0f ps" $clock \
    [lindex $slews end 0] [lindex $slews end 1] $over $slew_limit]

  # port registers against the mean of all registers
  set port_arrivals {}
  foreach inst $port_registers {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
      lappend port_arrivals [list [expr {[get_property $pin arrival_max_rise] - $mean}] [get_full_name $pin]]
    }
  }
  if {[llength $port_arrivals]} {
    set port_arrivals [lsort -real -index 0 $port_arrivals]
    lappend lines [format "%-7s %d port registers from %+.1f to %+.1f ps of the mean (%s, %s)" $clock [llength $port_arrivals] \
      [lindex $port_arrivals 0 0] [lindex $port_arrivals end 0] [lindex $port_arrivals 0 1] [lindex $port_arrivals end 1]]
  }

  set channel [open $reports/arrivals_${clock}_$checkpoint.txt w]
  foreach item $arrivals { puts $channel [format "%.1f %s" {*}$item] }
  close $channel
}

# clock tree cells and hold buffers
set clock_cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|delaybuf|clkdelay|clkbuf_macro)} $name]} { incr clock_cells }
  if {[string match hold* $name]} { incr hold_buffers }
}
lappend lines "clock tree buffers: $clock_cells, hold buffers: $hold_buffers, instances: [llength [$block getInsts]]"

# hold buffers by the pins that they serve
# Each chain of hold buffers is followed to the pins that it ends on: a
# flop's scan input (SI), its data input (D), a macro input or another pin.
set served {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set nets [list [[$inst findITerm Y] getNet]]
  set kind ""
  while {[llength $nets] && $kind eq ""} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[string match hold* [$cell getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
      } elseif {[[$cell getMaster] isBlock]} {
        set kind "macro input"
      } elseif {[[$load getMTerm] getName] in {SI D}} {
        set kind "[[$load getMTerm] getName] pin"
      } else {
        set kind "gate input"
      }
      if {$kind ne ""} break
    }
  }
  if {$kind eq ""} { set kind "no load" }
  dict incr served $kind
}
lappend lines "hold buffers by the pins they serve: [join [lmap {kind count} [lsort -stride 2 -integer -index 1 -decreasing $served] {string cat $kind " " $count}] {, }]"

write_report $reports/${checkpoint}_$corner.txt [join $lines \n]
puts [join $lines \n]
