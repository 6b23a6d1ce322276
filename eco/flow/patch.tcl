# Functional ECO: the new fan-in cones of the changed registers, copied into the released database
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] decaps.tcl]

set start $::env(ECO_START)
set cone_file $::env(ECO_CONES)
read_db $start
read_libraries
source $cone_file
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports/patch
file mkdir $reports $build_dir/reports/eco

# start census
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

write_report $reports/start_cells.txt [join [concat [list "# Written by eco/flow/patch.tcl: the cells of $start"] [lsort [dict keys $start_masters]]] \n]

# fillers out
# Plain fillers cover every free site, so they make room for the new
# cells and are laid again once the patch is routed. Decaps stay.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

set_wire_parasitics
global_route -start_incremental

# The database escapes the brackets of flattened names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# leaf nets of the cones
# Registers, macros, ports and the named nets keep their names from synthesis.
set net_map {}
foreach leaf $cone_leaves {
  lassign $leaf net kind name pin master
  if {$kind eq "net"} {
    set db_net [$block findNet [db_name $name]]
    if {$db_net eq "NULL"} { error "net $name of the cones is not in the database" }
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name of the cones is not in the database" }
    set db_net [$bterm getNet]
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "instance $name of the cones is not in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "pin $name/$pin of the cones is not in the database" }
    set db_net [$iterm getNet]
  }
  if {$db_net eq "NULL"} { error "leaf $name $pin has no net in the database" }
  dict set net_map $net $db_net
}

# nearest copies of the leaf nets
# A leaf that a buffer tree spreads over the block (core_reset, say) would
# be routed again whole, up to M7. The cone takes instead the buffered copy
# of the leaf whose driver stands nearest the changed registers. Hold
# buffers are passed over, since their delay belongs to their own loads.
set root_x 0
set root_y 0
foreach root $cone_roots {
  lassign [[$block findInst [db_name [lindex $root 0]]] getLocation] x y
  incr root_x $x
  incr root_y $y
}
set root_x [expr {$root_x / [llength $cone_roots]}]
set root_y [expr {$root_y / [llength $cone_roots]}]

proc driver_distance {net} {
  global root_x root_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [expr {abs($x - $root_x) + abs($y - $root_y)}]
    }
  }
  return 1e12
}

proc nearest_copy {net} {
  set best $net
  set best_distance [driver_distance $net]
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {[regexp {^(eco_hold|hold)} [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set copy [$output getNet]
        if {[dict exists $seen [$copy getName]]} continue
        dict set seen [$copy getName] 1
        lappend queue $copy
        set distance [driver_distance $copy]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set substituted {}
dict for {net db_net} $net_map {
  set copy [nearest_copy $db_net]
  if {$copy ne $db_net} {
    lappend substituted "[$db_net getName] -> [$copy getName]"
    dict set net_map $net $copy
  }
}

# cone cells
set added {}
set index 0
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master eco1_cell_$index]
  foreach {pin net} $pins {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block eco1_net_[dict size $net_map]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $master_name" }
    $iterm connect [dict get $net_map $net]
  }
  lappend added $inst
  incr index
}

# register inputs onto the new cones
set old_nets {}
foreach root $cone_roots {
  lassign $root register pin net
  set inst [$block findInst [db_name $register]]
  if {$inst eq "NULL"} { error "register $register is not in the database" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_map $net]
  lappend old_nets [list $register $old]
}

# dead gates
# The old cone of each changed register input loses its load. Gates whose
# outputs drive nothing go, back to registers, macros, ties and ports.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc sweep {net register} {
  global block removed sequential_pattern
  if {[loads $net]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [regexp $sequential_pattern [[$driver getMaster] getName]]} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} return
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName] $register]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  foreach input [lsort -unique $inputs] { sweep $input $register }
}

set sequential_pattern {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|fakeram_)}
set removed {}
set touched {}
foreach entry $old_nets {
  lassign $entry register net
  set name [$net getName]
  sweep $net $register
  if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
}

# placement of the new cells
# Each starts at the mean of the placed pins of its nets, in cone order, and
# is legalized with every start cell locked, so that only the new cells
# move. Starting each at the mean of its start drivers and the changed
# registers that it feeds instead gave 16 slew violations at SS against 1,
# and 27.9 ps of setup against 30.4 ps (run record-14's first try).
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  } else {
    $inst setLocation $root_x $root_y
  }
  $inst setPlacementStatus PLACED
}
set decaps [decaps_out]
set moving {}
foreach inst $added { dict set moving [$inst getName] 1 }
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
file delete $reports/decaps_removed.txt
set decaps_dropped [decaps_back $decaps $added $reports/decaps_removed.txt]
check_placement -verbose
global_connect
require_supplies

# wires of the changed nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
# A leaf net keeps no part of its old wire: left in place, the router
# rerouted more nets and reached M7 on four of them (run eco1-1).
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# clock routing rules off, as in the timing ECO
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# changes
set lines [list "# Written by eco/flow/patch.tcl from $start and $cone_file"]
lappend lines "fillers removed $fillers, cells added [llength $added], cells removed [llength $removed], decaps removed $decaps_dropped, nets rerouted [dict size $touched]"
foreach line $substituted {
  lappend lines "leaf    $line"
}
foreach inst $added {
  lappend lines "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  lassign $entry name master register
  lappend lines "removed $name $master (old cone of $register)"
}
write_report $reports/changes.txt [join $lines \n]
puts [join [lrange $lines 0 1] \n]
write_checkpoint 11_eco_edit
