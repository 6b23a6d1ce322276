# Placed design and flow settings against the floorplan and scan targets
source [file join [file dirname [info script]] .. .. flow common.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }
set released_core [list $core_width $core_height]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/$::env(CHECKPOINT).odb"}]
read_db $database
read_libraries
read_constraints func

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set faults {}
set notes {}

proc fault {text} { lappend ::faults $text }
proc near {value target {slack 0.25}} { return [expr {abs($value - $target) <= $slack}] }
proc core_box {inst} {
  global core
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] offset [list [$core xMin] [$core yMin] [$core xMin] [$core yMin]] {
    microns [expr {$value - $offset}]
  }]
}

# routing layers: nothing above M7 in the technology, the grid or the settings
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
if {$top_routing_layer ne "M7"} { fault "top routing layer is $top_routing_layer" }
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} { fault "technology has routing layer [$layer getName]" }
  if {[$layer getType] eq "CUT" && [regexp {^V(\d+)$} [$layer getName] -> number] && $number >= 7} { fault "technology has cut layer [$layer getName]" }
}
foreach range [list $signal_layers $clock_layers] {
  set layer [[ord::get_db_tech] findLayer [lindex $range end]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} { fault "routing range $range reaches above M7" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getBlockVia] ne "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [[$box getTechVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > 7} { fault "[$net getName] has a shape on [$layer getName]" }
    }
  }
}
foreach strap [list $m6_strap $m7_strap] {
  if {[dict get $strap width] > 0.544} { fault "M6/M7 straps wider than 0.544 um" }
}

# utilization of the core by cells, taps and macros, and the outline's shape
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
lappend notes [format "utilization %.2f%%, core %.2f x %.2f um" $utilization $core_width $core_height]

# One point, as make targets holds it. The flow's own utilization_tolerance
# (6 points) is no longer read here, since it would pass a core 10% smaller
# or 13% larger than the frozen outline. It stays in the settings because
# every layout stage reads that file.
set utilization_band 1.0
if {[info exists ::env(UTILIZATION_REPORT)] && $::env(UTILIZATION_REPORT)} {
  lappend notes [format "REPORT utilization %.2f%% in the released outline, not held to %.0f%%" $utilization [expr {100 * $utilization_target}]]

  # A speed grade in the released outline has a utilization of its own, so
  # the core and die are held to the settings' outline in its place.
  lassign $released_core released_width released_height
  set core_offset [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
  foreach {item value target} [list \
      "core width" $core_width $released_width "core height" $core_height $released_height \
      "die width" [microns [$die dx]] [expr {$released_width + 2 * $core_margin}] \
      "die height" [microns [$die dy]] [expr {$released_height + 2 * $core_margin}] \
      "core margin" [tcl::mathfunc::min {*}$core_offset] $core_margin \
      "core margin" [tcl::mathfunc::max {*}$core_offset] $core_margin] {
    if {[dbu $value] != [dbu $target]} { fault [format "%s %.3f um is not the released %.3f um" $item $value $target] }
  }
} elseif {abs($utilization - 100 * $utilization_target) > $utilization_band} {
  fault [format "utilization %.2f%% is not within %.1f points of %.0f%%" $utilization $utilization_band [expr {100 * $utilization_target}]]
}
if {abs($core_width / $core_height - $aspect_ratio) > 0.02 * $aspect_ratio} {
  fault [format "core is %.3f:1, not %.0f:1" [expr {$core_width / $core_height}] $aspect_ratio]
}

# macro places and orientations
set macros [find_macros]
set boxes {}
dict for {role inst} $macros { dict set boxes $role [core_box $inst] }
proc expect_macro {role orientation x0 y0 x1 y1} {
  global macros boxes
  set inst [dict get $macros $role]
  if {[$inst getOrient] ne $orientation} { fault "$role is [$inst getOrient], not $orientation" }
  foreach value [dict get $boxes $role] target [list $x0 $y0 $x1 $y1] {
    if {$target ne "" && ![near $value $target]} {
      fault [format "%s lies at %s, expected %s" $role [lmap v [dict get $boxes $role] {format %.2f $v}] [list $x0 $y0 $x1 $y1]]
      break
    }
  }
}
expect_macro input_queue MY 0 "" "" $core_height
set row_west [expr {$core_width - 242.20}]
set row_east [expr {$row_west + 183.76}]
for {set bank 0} {$bank < 16} {incr bank} {
  set north [expr {$bank < 8}]
  set column [expr {$bank % 8}]
  set pair [expr {$column / 2}]
  set left [expr {$row_west + $pair * 45.44 + ($pair >= 2 ? 6.0 : 0.0) + ($column % 2) * 24.72}]
  set y0 [expr {$north ? "" : 0}]
  set y1 [expr {$north ? $core_height : ""}]
  set orientation [expr {$north ? ($column % 2 ? "R0" : "MY") : ($column % 2 ? "MX" : "R180")}]
  expect_macro bank$bank $orientation $left $y0 [expr {$left + 16.72}] $y1
}
set queue_y [expr {$core_height / 2 - 42.0}]
expect_macro output_queue_a MY [expr {$core_width - 52.44}] $queue_y "" ""
expect_macro output_queue_b R0 [expr {$core_width - 25.72}] $queue_y "" ""
foreach {a b gap} {bank0 bank1 8.0 bank1 bank2 4.0 bank3 bank4 10.0 bank8 bank9 8.0 bank11 bank12 10.0 output_queue_a output_queue_b 10.0} {
  set channel [expr {[lindex [dict get $boxes $b] 0] - [lindex [dict get $boxes $a] 2]}]
  if {![near $channel $gap 0.2]} { fault [format "%s to %s channel %.2f um, not %.1f" $a $b $channel $gap] }
}

# keep-outs: no cell within the halo of a macro
set halo [dbu [expr {$macro_halo - 0.01}]]
set macro_boxes [lmap {role inst} $macros { $inst getBBox }]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro_box $macro_boxes {
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fault "[$inst getName] inside a macro keep-out" }
    }
  }
}
if {$intruders > 5} { fault "[expr {$intruders - 5}] more cells inside macro keep-outs" }

# pin sides and spans
set centre_gap [expr {$row_west + 91.88}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [microns [expr {[$box xCenter] - [$core xMin]}]]
  set y [microns [expr {[$box yCenter] - [$core yMin]}]]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : ([$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "inside")))}]
  if {[string match vtx_* $name]} {
    set ok [expr {$side eq "west" && ($name eq "vtx_tready" || ($y >= 6 && $y <= 56))}]
  } elseif {[string match lw_* $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {[string match cfg_* $name]} {
    set ok [expr {$side eq "north" && $x >= 18.72 && $x <= $row_west - 2.0}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "north" && abs($x - $centre_gap) <= 5.0}]
  } elseif {[string match scan_* $name]} {
    set ok [expr {$side eq "south" && ($x < $row_west || $x > $row_east)}]
  } else {
    set ok 0
  }
  if {!$ok} { fault [format "port %s on the %s edge at (%.2f, %.2f) breaks its pin rule" $name $side $x $y] }
}

# scan chains: full scan, one clock a chain, at most 400 flops, no
# synchronizer's first stage at the end
foreach clock $scan_clocks {
  foreach cell [all_registers -clock $clock -cells] { set clock_of([[sta::sta_to_db_inst $cell] getName]) $clock }
}
# Repair buffers may sit between one flop's QN and the next one's SI.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
  }
  return $found
}

set chained {}
set chain 0
set lengths {}
while {[set term [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
  set loads [scan_loads [$term getNet]]
  set flops {}
  set clocks {}
  set end ""
  while {1} {
    set next [lsearch -all -inline -not [lmap load $loads {expr {[string match *dbBTerm* $load] ? "" : $load}}] ""]
    set ports [lmap load $loads {expr {[string match *dbBTerm* $load] ? [$load getName] : [continue]}}]
    if {[llength $next] > 1} { fault "chain $chain forks after [llength $flops] flops"; break }
    if {![llength $next]} { set end $ports; break }
    set next [lindex $next 0]
    if {[dict exists $chained [$next getName]]} { fault "chain $chain loops at [$next getName]"; break }
    dict set chained [$next getName] $chain
    lappend flops $next
    if {[info exists clock_of([$next getName])]} { dict set clocks $clock_of([$next getName]) 1 }
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  if {![llength $flops]} {
    fault "chain $chain is empty"
  } else {
    if {"scan_out\[$chain\]" ni $end} { fault "chain $chain does not end on scan_out\[$chain\]" }
    if {[llength $flops] > $scan_chain_limit} { fault "chain $chain holds [llength $flops] flops" }
    if {[dict size $clocks] != 1} { fault "chain $chain mixes clocks [dict keys $clocks]" }
    if {[string match *stage1* [[lindex $flops end] getName]]} { fault "chain $chain ends on a synchronizer's first stage" }
  }
  lappend lengths [llength $flops]
  incr chain
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr unchained }
}
if {$unchained} { fault "$unchained flops on no chain" }
lappend notes "scan: $chain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [dict size $chained] flops"

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set text [join [concat [list "# Written by tests/floorplan_check/check.tcl from $database"] $notes $faults [list "floorplan check $verdict"]] \n]
puts $text
if {[llength $faults]} { error "floorplan check: [llength $faults] faults" }

# A test database or test settings that pass by mistake must not replace the
# flow's report, which make then takes as up to date.
if {![info exists ::env(DATABASE)] && ![info exists ::env(CHECK_SETTINGS)]} {
  write_report $build_dir/reports/floorplan_check.txt $text
}
