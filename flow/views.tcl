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
# make the views' clock arrivals early.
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

# nominal Liberty model
# write_timing_model sets the derates aside, so its arcs are nominal. It is
# kept beside the input slews, and the views below add the variation to it.
set nominal $build_dir/reports/views/${design_top}_${corner}_nominal.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $nominal
set channel [open $nominal]
set model [split [string trimright [read $channel]] \n]
close $channel

proc arc_kind {type} {
  switch -regexp -matchvar match $type {
    {^(setup|hold)_(rising|falling)$} { return [lindex $match 1] }
    {^(rising|falling)_edge$} { return output }
    {^(min|max)_clock_tree_path$} { return $type }
  }
  return ""
}

proc clock_of {port} {
  set clocks [lmap clock [all_clocks] {
    if {$port ni [lmap source [get_property $clock sources] { get_full_name $source }]} continue
    get_property $clock name
  }]
  if {[llength $clocks] != 1} { error "port $port is the source of [llength $clocks] clocks" }
  return [lindex $clocks 0]
}

# arcs of the model by port, with the load index and capacitance of each
# output
set arcs {}
set templates {}
set indices {}
set capacitances {}
set group ""
set kind ""
foreach line $model {
  if {[regexp {^\s+lu_table_template\((\S+)\) \{$} $line -> template]} { dict set templates $template {} }
  if {[regexp {^\s+variable_\d : (\w+);$} $line -> variable]} { dict lappend templates $template $variable }
  if {[regexp {^\s+(pin|bus)\("(.+)"\) \{$} $line -> group pin]} {
    set kind ""
    set direction ""
  }
  regexp {^\s+direction : (\w+);$} $line -> direction
  if {$group eq "pin" && $direction eq "output" && [regexp {^\s+capacitance : (\S+);$} $line -> capacitance]} {
    dict set capacitances $pin $capacitance
  }
  if {[regexp {^\s+timing\(\) \{$} $line]} { set related $pin }
  regexp {^\s+related_pin : "(.+)";$} $line -> related
  if {[regexp {^\s+timing_type : (\w+);$} $line -> type]} {
    set kind [arc_kind $type]
    if {$kind eq ""} { error "$nominal: $pin has a $type arc, which the views cannot carry variation on" }
    if {[dict exists $arcs $pin $kind]} { error "$nominal: $pin has two $kind arcs" }
    dict set arcs $pin $kind [clock_of $related]
  }
  if {$kind eq "output" && [regexp {^\s+\w+\((\S+)\) \{$} $line -> template]} {
    if {$template eq "scalar" || [dict get $templates $template] ne "total_output_net_capacitance"} {
      error "$nominal: a clock-to-output table of $pin is not indexed by the output load alone ($template)"
    }
  }
  if {$kind eq "output" && [regexp {^\s+index_1\("([^"]+)"\);$} $line -> index]} {
    set index [lmap load [split $index ,] { string trim $load }]
    if {[dict exists $indices $pin] && [dict get $indices $pin] ne $index} {
      error "$nominal: the clock-to-output tables of $pin have different load indices"
    }
    dict set indices $pin $index
  }
}
dict for {pin kinds} $arcs {
  if {[dict exists $kinds output] && !([dict exists $indices $pin] && [dict exists $capacitances $pin])} {
    error "$nominal: no load index or capacitance for the clock-to-output arc of $pin"
  }
}

# The variation is measured with every input delay at 0 from its arc's
# clock, as the hand-off SDC counts its delays, and not from the reference
# register, whose own derated arrival belongs to the chip's side of the
# budget.
unset_path_exceptions -to [get_ports scan_out*]
dict for {pin kinds} $arcs {
  foreach kind {setup hold} {
    if {[dict exists $kinds $kind]} { set_input_delay 0 -clock [get_clocks [dict get $kinds $kind]] [get_ports $pin] }
  }
}

# arrival at each output edge in ps, late and early
proc output_timing {} {
  global arcs
  set timing {}
  dict for {pin kinds} $arcs {
    if {![dict exists $kinds output]} continue
    set port [get_ports $pin]
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrivals {}
        foreach path [find_timing_paths -from [get_clocks [dict get $kinds output]] -${edge}_to $port -path_delay $side -unconstrained \
            -group_path_count 1 -endpoint_path_count 1] {
          lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
        }
        if {[llength $arrivals]} { dict set timing $pin $side $edge [tcl::mathfunc::$side {*}$arrivals] }
      }
    }
  }
  return $timing
}

# timing of each arc in ps: the worst slack from an input edge, the arrival
# at an output edge, and the latency of a clock over its registers
proc port_timing {} {
  global arcs
  set timing [output_timing]
  dict for {pin kinds} $arcs {
    set port [get_ports $pin]
    dict for {kind clock} $kinds {
      if {$kind in {setup hold}} {
        set side [expr {$kind eq "setup" ? "max" : "min"}]
        foreach edge {rise fall} {
          set slacks {}
          foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set captured [get_property [get_property $path endpoint_clock] name]
            if {$captured ne $clock} { error "a $kind path from $pin ends at $captured, its arc is to $clock" }
            lappend slacks [get_property $path slack]
          }
          if {[llength $slacks]} { dict set timing $pin $kind $edge [tcl::mathfunc::min {*}$slacks] }
        }
      } elseif {$kind eq "max_clock_tree_path"} {
        sta::redirect_string_begin
        report_clock_latency -clock [get_clocks $clock] -digits 5
        set report [sta::redirect_string_end]
        foreach edge {rise fall} {
          set start [string first "$edge -> $edge\n" $report]
          if {$start < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} [string range $report $start end] -> early late]} {
            error "report_clock_latency gives no $edge latency of $clock"
          }
          dict set timing $pin min_clock_tree_path $edge $early
          dict set timing $pin max_clock_tree_path $edge $late
        }
      }
    }
  }
  return $timing
}

# Output arrivals at every column of the clock-to-output tables. A table
# column is the total load on the view's pin, which includes the pin's own
# capacitance, so the port takes the column less that capacitance.
proc column_timing {} {
  global indices capacitances
  set timing {}
  set columns [tcl::mathfunc::max {*}[lmap index [dict values $indices] { llength $index }]]
  for {set column 0} {$column < $columns} {incr column} {
    dict for {pin index} $indices {
      if {$column >= [llength $index]} continue
      set_load [expr {max(0.0, [lindex $index $column] - [dict get $capacitances $pin])}] [get_ports $pin]
    }
    dict for {pin arrivals} [output_timing] {
      if {$column < [llength [dict get $indices $pin]]} { dict set timing $pin $column $arrivals }
    }
  }
  return $timing
}

# derated and nominal timing, each at the SDC's loads and at every column
set loads [dict map {pin index} $indices { sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max] }]
set derated [port_timing]
set derated_columns [column_timing]
unset_timing_derate
set plain_columns [column_timing]
dict for {pin load} $loads { set_load $load [get_ports $pin] }
set plain [port_timing]

# The late and the early view carry the block's variation. Each input's
# setup and hold arcs grow by the slack that the derates take from its
# paths, and each clock's tree paths take the derated latencies.
# write_timing_model gives an output its late clock-to-output only, which
# would hide hold misses at the chip's registers behind it, so the late view
# takes the derated late arrival and the early view, for read_liberty -min,
# the derated early one. Each column of a clock-to-output table takes the
# difference measured at its own load, since the derates scale the output
# stage's delay, and that grows with the load.
proc variation {pin kind edge side {column ""}} {
  global derated plain derated_columns plain_columns
  if {$kind eq "output" && $column ne ""} {
    if {![dict exists $derated_columns $pin $column $side $edge] || ![dict exists $plain_columns $pin $column max $edge]} {
      error "no derated and nominal timing for the output arc of $pin ($edge) at column $column"
    }
    return [expr {[dict get $derated_columns $pin $column $side $edge] - [dict get $plain_columns $pin $column max $edge]}]
  }
  set keys [list [expr {$kind eq "output" ? $side : $kind}] $edge]
  if {![dict exists $derated $pin {*}$keys] || ![dict exists $plain $pin {*}$keys]} {
    error "no derated and nominal timing for the $kind arc of $pin ($edge)"
  }
  set derated_value [dict get $derated $pin {*}$keys]
  if {$kind in {setup hold}} { return [expr {[dict get $plain $pin {*}$keys] - $derated_value}] }
  if {$kind eq "output"} { return [expr {$derated_value - [dict get $plain $pin max $edge]}] }
  return [expr {$derated_value - [dict get $plain $pin {*}$keys]}]
}

# one view from the nominal model, with the clock-to-output of one side
proc write_view {path library side} {
  global model nominal plain indices
  set lines {}
  set tables 0
  set shifted 0
  set kind ""
  set table ""
  foreach line $model {
    if {[regexp {^library \((\S+)\) \{$} $line]} { set line "library ($library) \{" }
    if {[regexp {^\s+pin\("(.+)"\) \{$} $line -> pin]} { set kind "" }
    if {[regexp {^\s+timing_type : (\w+);$} $line -> type]} { set kind [arc_kind $type] }
    if {$kind ne "" && [regexp {^\s+(\w+)\((template_\d+|scalar)\) \{$} $line -> table]} {
      if {[regexp {^(cell_(rise|fall)|(rise|fall)_constraint)$} $table]} {
        incr tables
      } elseif {$table ni {rise_transition fall_transition}} {
        error "$nominal: $pin has a $table table, which the views cannot carry variation on"
      }
    }
    if {[regexp {^cell_(rise|fall)$|^(rise|fall)_constraint$} $table -> cell_edge check_edge]
        && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set edge $cell_edge$check_edge
      set values [split $values ,]
      if {$kind eq "output"} {
        if {[llength $values] != [llength [dict get $indices $pin]]} {
          error "$nominal: a clock-to-output table of $pin holds [llength $values] values for [llength [dict get $indices $pin]] loads"
        }
        set column -1
        set values [lmap value $values { expr {$value + [variation $pin $kind $edge $side [incr column]]} }]
      } else {
        if {[string match *_clock_tree_path $kind] && abs($values - [dict get $plain $pin $kind $edge]) > 0.01} {
          error "$nominal: $kind $edge of $pin is $values ps, report_clock_latency gives [dict get $plain $pin $kind $edge] ps"
        }
        set shift [variation $pin $kind $edge $side]
        set values [lmap value $values { expr {$value + $shift} }]
      }
      set line $head[join [lmap value $values { format %.5f $value }] ,]$tail
      set table ""
      incr shifted
    }
    lappend lines $line
  }
  if {!$tables || $shifted != $tables} { error "$path: $shifted of $tables delay and constraint tables shifted" }
  write_report $path [join $lines \n]
  puts "wrote $path, $shifted tables shifted"
}

write_view $views/${design_top}_$corner.lib ${design_top}_$corner max
write_view $views/${design_top}_${corner}_early.lib ${design_top}_${corner}_early min

# derated against nominal timing by port
# The clock-to-output rows give the SDC's load, then the last column of the
# output's tables.
set rows [list "# Written by flow/views.tcl: what the derates add to each arc of $design_top at $corner, ps" \
  "# port            arc                      rise     fall"]
dict for {pin kinds} $arcs {
  foreach kind [dict keys $kinds] {
    if {$kind eq "output"} {
      foreach {label side} {late max early min} {
        lappend rows [format "%-16s %-20s %8.2f %8.2f" $pin $label {*}[lmap edge {rise fall} {
          expr {[dict get $derated $pin $side $edge] - [dict get $plain $pin $side $edge]}
        }]]
      }
      set last [expr {[llength [dict get $indices $pin]] - 1}]
      foreach {label side} {late max early min} {
        lappend rows [format "%-16s %-20s %8.2f %8.2f" $pin "$label [format %g [lindex [dict get $indices $pin] end]] fF" {*}[lmap edge {rise fall} {
          expr {[dict get $derated_columns $pin $last $side $edge] - [dict get $plain_columns $pin $last $side $edge]}
        }]]
      }
    } else {
      lappend rows [format "%-16s %-20s %8.2f %8.2f" $pin $kind [variation $pin $kind rise ""] [variation $pin $kind fall ""]]
    }
  }
}
write_report $build_dir/reports/views/variation_$corner.txt [join $rows \n]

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
