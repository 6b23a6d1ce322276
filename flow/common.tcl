# Shared set-up for the OpenROAD stages
source [file join [file dirname [info script]] settings.tcl]
set tech_dir $build_dir/tech
set_thread_count $threads

proc liberty_files {corner} {
  global tech_dir vt_list macro_masters
  set files {}
  foreach vt $vt_list {
    lappend files {*}[lsort [glob $tech_dir/lib/$corner/asap7sc7p5t_*_${vt}_*.lib]]
  }
  foreach macro $macro_masters {
    lappend files $tech_dir/lib/macro/$macro.lib
  }
  return $files
}

proc read_libraries {{corner ""}} {
  global slow_corner
  if {$corner eq ""} { set corner $slow_corner }
  foreach file [liberty_files $corner] { read_liberty $file }
}

proc read_checkpoint {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc write_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# Read a mode's constraints and stop on any object that they name but that
# does not exist: OpenSTA only warns about those.
proc read_constraints {{mode func} {path ""}} {
  if {$path eq ""} { set path constraints/$mode.sdc }

  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # which leaves every gated register untimed while shifting. Our own
  # sessions hold the gates' SE at 0 instead; the registers see the same
  # clock and the flops' scan multiplexers stay in shift. It comes ahead of
  # the SDC, whose port budgets take the mean clock arrival over every
  # register, gated ones included, as sign-off does (run eco-1).
  if {$mode eq "shift"} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
      suppress_message STA 1521
      set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
  }

  set ::constraint_misses {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { lappend ::constraint_misses "STA-$id $message" }
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch { read_sdc $path } result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} { error "constraints ($mode): $result" }
  if {[llength $::constraint_misses]} {
    error "constraints ($mode) name [llength $::constraint_misses] missing objects: [join $::constraint_misses {; }]"
  }

}

proc set_wire_parasitics {} {
  global tech_dir signal_layers clock_layers
  source $tech_dir/rc.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc write_report {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel $text
  close $channel
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros by role, found by master and instance name: bank0 to bank15,
# input_queue, output_queue_a and output_queue_b.
proc find_macros {} {
  global macro_pattern
  set banks {}
  set queues {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
      if {![regexp $macro_pattern(bank) $name -> number]} { error "bank macro $name carries no bank number" }
      dict set banks bank[expr {$number}] $inst
    } elseif {$master eq "fakeram_256x128"} {
      lappend queues [list $name $inst]
    }
  }
  if {[dict size $banks] != 16} { error "found [dict size $banks] bank macros, expected 16" }
  set roles $banks
  set output {}
  foreach queue [lsort -index 0 $queues] {
    lassign $queue name inst
    if {[regexp -nocase $macro_pattern(input_queue) $name]} {
      if {[dict exists $roles input_queue]} { error "two input queue macros: $name" }
      dict set roles input_queue $inst
    } else {
      lappend output $inst
    }
  }
  if {![dict exists $roles input_queue] || [llength $output] != 2} {
    error "expected one input queue and two output queue macros among [lmap queue $queues {lindex $queue 0}]"
  }
  dict set roles output_queue_a [lindex $output 0]
  dict set roles output_queue_b [lindex $output 1]
  return $roles
}

# Stop on unclocked registers, unconstrained endpoints, ports without a
# delay, combinational loops and clock conflicts, as check_setup finds them,
# and on any output that no constrained path reaches. Before the chains are
# stitched, open scan inputs and tied scan outputs are let through; in the
# functional mode the constraints make the scan ports false paths.
proc require_constrained {mode report {before_stitching 0}} {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set faults {}
  set listed_scan_inputs 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    if {$before_stitching && [string match */SI $line]} {
      incr listed_scan_inputs
      continue
    }
    if {$mode eq "func" && [regexp {^scan_(in|out)\[\d+\]$} $line]} continue
    lappend faults $line
  }
  if {$before_stitching} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
      set pin [$inst findITerm SI]
      if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { incr open }
    }
    if {$listed_scan_inputs != $open} {
      lappend faults "$listed_scan_inputs scan inputs unconstrained, $open of them open"
    }
    puts "check_setup ($mode): $open open scan inputs let through"
  }
  set reached {}
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set reached [get_full_name [get_property $path endpoint]] 1
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {($before_stitching || $mode eq "func") && [string match scan_out* $name]} continue
    if {![dict exists $reached $name]} { lappend faults "output $name: no constrained path" }
  }
  if {[llength $faults]} {
    error "check_setup ($mode) is not clean, see $report:\n[join [lrange $faults 0 20] \n]"
  }
}

# Macros must lie inside the core, on the site grid in x and the M4 track
# grid in y, and clear of each other.
proc require_legal_macros {} {
  global core_margin
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  dict for {role inst} [find_macros] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$role outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [dbu 0.054] != 0} {
      lappend faults "$role off the placement grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {($y - [dbu 0.012]) % [dbu 0.048] != 0} {
        lappend faults "$role has pins off the M4 tracks"
        break
      }
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$role overlaps $other"
      }
    }
    lappend boxes $role [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
}

# Every supply pin must sit on its own net.
proc require_supplies {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins off their nets, first [lrange $floating 0 9]"
  }
}
