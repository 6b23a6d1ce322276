# Liberty view against the flat routed design at one corner (ROLE flat or model)
set role $::env(ROLE)
set corner $::env(CORNER)
set work $::env(CHECK_WORK)
set tech_dir $::env(TECH_DIR)
set view_dir $::env(VIEW_DIR)
set tolerance $::env(PORT_TOLERANCE)
set sdc $view_dir/binner_func_$corner.sdc
set slew_table $::env(SLEW_DIR)/input_slews_$corner.txt
set figures $work/${corner}_flat.txt
set load_table $work/${corner}_loads.txt
file mkdir $work

# sample ports of each interface, inputs then outputs
set samples {
  vertex   {vtx_tvalid vtx_tlast vtx_tdata[0] vtx_tdata[42]}  {vtx_tready}
  list     {lw_ready}                                         {lw_valid lw_data[0] lw_data[255] lw_keep[3]}
  register {cfg_req cfg_we cfg_addr[0] cfg_wdata[31]}         {cfg_ack cfg_rdata[0] cfg_rdata[31]}
}

proc fail {text} {
  global corner
  puts "FAIL view-liberty: $corner: $text"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

# worst slack of the paths from an input or to an output, in ps
proc port_slack {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach path [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} { return "" }
  return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

# {interface port direction item load} slack, for setup (max) and hold
# (min), at the SDC's load (sdc) or with every sampled output at its
# largest load (largest), which leaves the inputs' paths as they are
proc sample_slacks {load} {
  global samples
  set found {}
  foreach {interface inputs outputs} $samples {
    foreach direction {input output} ports [list $inputs $outputs] {
      if {$load eq "largest" && $direction eq "input"} continue
      foreach port $ports {
        foreach {item side} {setup max hold min} {
          dict set found [list $interface $port $direction $item $load] [port_slack $port $direction $side]
        }
      }
    }
  }
  return $found
}

# The largest load of a sampled output is the last column of its
# clock-to-output table in the late view, less the pin's own capacitance,
# which the timer adds to the load. The column is the driver's capacitance
# limit in the kit.
proc largest_loads {} {
  global samples view_dir corner
  set path $view_dir/binner_$corner.lib
  set outputs [concat {*}[lmap {interface inputs outputs} $samples { set outputs }]]
  set pin ""
  set last {}
  set capacitances {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s+(pin|bus)\("(.+)"\) \{$} $line -> group name]} { set pin [expr {$group eq "pin" ? $name : ""}] }
    if {$pin ni $outputs} continue
    if {[regexp {^\s+capacitance : (\S+);$} $line -> capacitance]} { dict set capacitances $pin $capacitance }
    if {[regexp {^\s+index_1\("([^"]+)"\);$} $line -> index]} {
      set load [string trim [lindex [split $index ,] end]]
      if {![dict exists $last $pin] || $load > [dict get $last $pin]} { dict set last $pin $load }
    }
  }
  set loads {}
  foreach port $outputs {
    if {![dict exists $last $port] || ![dict exists $capacitances $port]} { fail "$path: no load index or capacitance for $port" }
    dict set loads $port [format %.2f [expr {[dict get $last $port] - [dict get $capacitances $port]}]]
  }
  return $loads
}

proc set_largest_loads {} {
  global loads
  dict for {port load} $loads { set_load $load [get_ports $port] }
}

# timing as sign-off sets it up
proc time_design {} {
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

foreach path [list $sdc $slew_table $view_dir/binner.v $view_dir/binner_$corner.lib $view_dir/binner_${corner}_early.lib] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# The views were written with each input's measured slew in place of the
# SDC's driving cell, so both sides drop set_driving_cell and take the same
# slews. The driver at the top is the user's and outside the comparison.
set slews {}
foreach line [split [string trim [read_text $slew_table]] \n] {
  if {[string match #* $line]} continue
  if {[llength $line] != 5 || [lsearch -not -regexp [lrange $line 1 end] {^[0-9.]+$}] >= 0} {
    fail "$slew_table: cannot read: $line"
  }
  dict set slews [lindex $line 0] [lrange $line 1 end]
}
proc set_driving_cell {args} {}

proc set_measured_slews {} {
  global slews slew_table
  if {[llength [all_inputs]] != [dict size $slews]} {
    fail "$slew_table holds [dict size $slews] inputs, the design [llength [all_inputs]]"
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $slews $name]} { fail "$slew_table holds no slew for $name" }
    lassign [dict get $slews $name] max_rise max_fall min_rise min_fall
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -max $max_fall $port
    set_input_transition -rise -min $min_rise $port
    set_input_transition -fall -min $min_fall $port
  }
}

# flat design with its SPEF, figures kept for the model session
if {$role eq "flat"} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  set spef $build_dir/final/$design_top.spef
  if {![file readable $spef]} { fail "cannot read $spef" }
  file delete $figures $load_table
  read_libraries $corner
  read_checkpoint final/$design_top
  read_spef $spef
  if {[catch { read_sdc $sdc } message]} { fail "$sdc: $message" }
  set_measured_slews
  time_design
  read_spef $spef
  set lines {}
  dict for {key slack} [sample_slacks sdc] { lappend lines [list {*}$key $slack] }
  set loads [largest_loads]
  write_text $load_table [join [lmap {port load} $loads { list $port $load }] \n]
  set_largest_loads
  dict for {key slack} [sample_slacks largest] { lappend lines [list {*}$key $slack] }
  write_text $figures [join $lines \n]
  puts "REPORT flat $corner: [llength $lines] figures in $figures"
  exit 0
}

# one instance of the view in a wrapper with the same ports, at the flat
# session's loads
foreach path [list $figures $load_table] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set loads {}
foreach line [split [string trim [read_text $load_table]] \n] {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { fail "$load_table: cannot read: $line" }
  dict set loads {*}$line
}
foreach port [concat {*}[lmap {interface inputs outputs} $samples { set outputs }]] {
  if {![dict exists $loads $port]} { fail "$load_table holds no load for $port" }
}
set declarations {}
foreach line [split [read_text $view_dir/binner.v] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]]+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations] && [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
    break
  }
}
if {![llength $declarations]} { fail "no port declarations in $view_dir/binner.v" }
set wrapper $work/binner_wrapper_$corner.v
set names [lmap declaration $declarations { lindex $declaration 2 }]
set text [list "module binner_wrapper ([join $names {, }]);"]
foreach declaration $declarations {
  lassign $declaration direction range name
  lappend text "  $direction $range $name;"
}
lappend text "  binner u_binner ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);" "endmodule"
write_text $wrapper [join $text \n]

foreach path [lsort [glob $tech_dir/lib/$corner/*.lib $tech_dir/lib/macro/*.lib]] { read_liberty $path }
read_liberty -max $view_dir/binner_$corner.lib
read_liberty -min $view_dir/binner_${corner}_early.lib
read_verilog $wrapper
link_design binner_wrapper

# The wrapper has no inner pins or cells. Commands that name only those are
# left out, and every constraint on ports, clocks and the whole design stays.
foreach command {get_pins get_cells all_registers} {
  rename $command ${command}_kept
  proc $command {args} { return {} }
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis} {
  rename $command ${command}_kept
  proc $command {args} [format {
    foreach flag {-from -to -through} {
      set index [lsearch -exact $args $flag]
      if {$index >= 0 && ![llength [lindex $args [expr {$index + 1}]]]} return
    }
    if {![llength [lindex $args end]]} return
    uplevel 1 [linsert $args 0 %s_kept]
  } $command]
}
if {[catch { read_sdc $sdc } message]} { fail "$sdc on the wrapper: $message" }
set_measured_slews
time_design

# worst difference of view against flat over the figures that match
proc worst_difference {model flat interface load} {
  global loads
  set worst 0.0
  set where ""
  set missing {}
  dict for {key slack} $model {
    lassign $key key_interface port direction item key_load
    if {$key_interface ne $interface || $key_load ne $load} continue
    if {![dict exists $flat $key]} {
      lappend missing "$port $item"
      continue
    }
    set reference [dict get $flat $key]
    if {$slack eq "" || $reference eq ""} {
      if {$slack ne $reference} { lappend missing "$port $item" }
      continue
    }
    set difference [expr {$slack - $reference}]
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set at [expr {$load eq "largest" ? " at [dict get $loads $port] fF" : ""}]
      set where [format "%s %s %s%s: view %.2f ps, flat %.2f ps" $port $direction $item $at $slack $reference]
    }
  }
  return [list $worst $where $missing]
}

# The views carry the block's 5% variation, so the chip times the block's
# instance without derates of its own, and the SDC's derates stay on
# everything else. Judged: setup and hold at the sampled inputs and outputs
# at the SDC's load, and at the sampled outputs with each at its largest
# load, view so read against the flat design with the derates. Reported:
# the view with the SDC's derates on the instance too, as a chip that
# leaves out the instance's derate would time it.
set flat {}
foreach line [split [string trim [read_text $figures]] \n] {
  if {[llength $line] != 6} { fail "$figures: cannot read: $line" }
  dict set flat [lrange $line 0 end-1] [lindex $line end]
}
set doubled [sample_slacks sdc]
set_timing_derate -cell_delay -early 1.0 [get_cells_kept u_binner]
set_timing_derate -cell_delay -late 1.0 [get_cells_kept u_binner]
set model [sample_slacks sdc]
set_largest_loads
set model [dict merge $model [sample_slacks largest]]
if {[dict size $model] != [dict size $flat]} { fail "[dict size $model] figures from the view, [dict size $flat] in $figures" }
set lines {}
dict for {key slack} $model {
  set reported [expr {[dict exists $doubled $key] ? [dict get $doubled $key] : "-"}]
  lappend lines [list {*}$key $slack $reported [dict get $flat $key]]
}
set failures {}
foreach {load label} {sdc "SDC load" largest "largest load"} {
  set failed 0
  foreach {interface inputs outputs} $samples {
    lassign [worst_difference $model $flat $interface $load] worst where missing
    set verdict [expr {abs($worst) <= $tolerance && ![llength $missing] ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%-6s %-17s %-13s worst difference %+.2f ps, at most %s (%s)%s" $verdict $corner/$interface $label $worst $tolerance \
      $where [expr {[llength $missing] ? ", timed on one side only: [lrange $missing 0 3]" : ""}]]
    if {$load eq "sdc"} {
      lassign [worst_difference $doubled $flat $interface $load] worst where
      puts [format "REPORT %-17s %-13s with the derates on the view's instance too %+.2f ps (%s)" $corner/$interface $label $worst $where]
    }
  }
  lappend failures $failed
}
puts "REPORT $corner largest loads: [join [lmap {port load} $loads { format "%s %s fF" $port $load }] {, }]"

write_text $work/${corner}_compared.txt [join $lines \n]

lassign $failures at_sdc at_largest
if {$at_sdc + $at_largest} {
  puts "FAIL view-liberty: $corner: [expr {$at_sdc + $at_largest}] interfaces differ by more than $tolerance ps\
    (SDC load: $at_sdc, largest load: $at_largest)"
  exit 1
}
puts "PASS view-liberty: $corner: every sampled port within $tolerance ps at the SDC load and at the largest load"
