# Targets of the specification that the sign-off command does not measure
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set database $::env(CHECK_ODB)
set bench_dir $::env(BENCH_DIR)
set limits_file $::env(LIMITS)
set frozen $::env(RTL_FROZEN)
set utilization_target $::env(UTILIZATION)
set utilization_band $::env(UTILIZATION_BAND)
set slvt_limit $::env(SLVT_SHARE)
set chain_limit $::env(CHAIN_LIMIT)
set clock_skew_limit $::env(CLOCK_SKEW)

set results {}
proc result {verdict item text} {
  lappend ::results $verdict
  puts [format "%-6s %-17s %s" $verdict $item $text]
}

if {![file readable $database]} {
  result FAIL database "cannot read $database"
  puts "FAIL targets: no database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# clock tree: a buffer or inverter anywhere between a clock port and its
# registers
set clock_buffers 0
foreach port {clk cfg_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} continue
  set pending [list [$term getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master] || [is_inverter $master]} {
        incr clock_buffers
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
}
set clock_tree [expr {$clock_buffers > 0}]

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getMaster]]}]
}
set utilization [expr {$used / $core_area}]
set text [format "%.1f%% (%.0f of %.0f um2), target %.0f%% at RTL freeze" \
  [expr {100 * $utilization}] $used $core_area [expr {100 * $utilization_target}]]
if {!$frozen} {
  result REPORT utilization "$text, judged from RTL freeze"
} elseif {$clock_tree} {
  result REPORT utilization "$text, judged on the placed database before the clock tree"
} elseif {abs($utilization - $utilization_target) <= $utilization_band} {
  result PASS utilization "$text within [expr {100 * $utilization_band}] points"
} else {
  result FAIL utilization "$text, off by more than [expr {100 * $utilization_band}] points"
}

# SLVT share of the standard cells, taps and fillers aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$cells} {
  result FAIL slvt_share "no standard cells in $database"
} else {
  set share [expr {double($slvt) / $cells}]
  set text [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]
  result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] slvt_share $text
}

# scan chains
set faults {}
set chains [trace_chains $block faults]
check_chains $chains $chain_limit faults
set lengths [lmap {index chain} $chains { llength [dict get $chain flops] }]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] { puts "       $fault" }
  result FAIL scan_chains "[llength $faults] faults in [dict size $chains] chains"
} else {
  result PASS scan_chains "[dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one clock each, limit $chain_limit"
}

# outline: die width twice its height within one placement site
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set text [format "die %.3f x %.3f um, width minus twice the height %.3f um, one site %.3f um" \
  $width $height [expr {$width - 2 * $height}] [expr {double($site_width) / $dbu}]]
result [expr {abs([$die dx] - 2 * [$die dy]) <= $site_width ? "PASS" : "FAIL"}] outline $text

# Clock arrival at the port registers. Their skew is judged by the sign-off
# command's timing check, so it is reported here beside the insertion delay.
if {!$clock_tree} {
  result FAIL port_clocks "no clock tree yet in $database: set CHECK_ODB to a database after clock tree synthesis"
} else {
  read_libraries
  read_constraints func
  set_propagated_clock [all_clocks]

  # A routed database is read with its SPEF. Before routing, clock wires
  # are estimated on M5 as the tree builder does: the platform's figure of
  # 51 ohm/um read 49 ps more skew than global route did (run cts-6).
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      result FAIL parasitics "cannot read $spef"
      puts "FAIL targets: no parasitics"
      exit 1
    }
    read_spef $spef
    set parasitics "SPEF"
  } else {
    set_wire_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement parasitics"
  }
  foreach {interface inputs outputs} {
    vertex   {vtx_tvalid vtx_tdata* vtx_tlast} {vtx_tready}
    list     {lw_ready}                        {lw_valid lw_data* lw_keep*}
    register {cfg_req cfg_we cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata*}
  } {
    set registers [concat \
      [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
    set arrivals {}
    set names {}
    foreach register $registers {
      set name [get_full_name $register]
      if {$name eq "" || [dict exists $names $name]} continue
      dict set names $name 1
      set pin [lindex [get_pins -of_objects $register -filter "is_register_clock == 1"] 0]
      if {$pin eq ""} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
      result FAIL port_clocks "$interface: no port registers found"
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    result REPORT port_clocks [format "%s: %d registers, insertion %.0f to %.0f ps (mean %.0f), skew %.0f ps, %s" \
      $interface [llength $arrivals] $low $high $mean [expr {$high - $low}] $parasitics]
  }
}

# Skew of the core clock over every register and macro clock pin, clock
# gates aside, at SS
if {$clock_tree} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name !~ ICG*" [all_registers -clock clk -cells]] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    result FAIL clock_skew "no clock pins on clk"
  } else {
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    result [expr {$skew <= $clock_skew_limit ? "PASS" : "FAIL"}] clock_skew [format "clk over %d pins: %.1f ps at SS, limit %.0f ps, %s" \
      [llength $arrivals] $skew $clock_skew_limit $parasitics]
  }
} else {
  result FAIL clock_skew "no clock tree yet in $database"
}

# bench figures against the goals of the limits file
if {![file readable $limits_file]} {
  result FAIL bench "cannot read $limits_file"
} else {
  set channel [open $limits_file]
  set limits [read $channel]
  close $channel
  set goals {}
  foreach block_text [lrange [split [string map {"\[\[goal\]\]" \x01} $limits] \x01] 1 end] {
    if {[regexp {figure\s*=\s*"(\w+)"} $block_text -> figure] && [regexp -line {^\s*(min|max)\s*=\s*([0-9.]+)} $block_text -> bound value]} {
      dict set goals $figure [list $bound $value]
    }
  }
  set root [expr {[info exists ::env(SOURCES_ROOT)] ? $::env(SOURCES_ROOT) : "."}]
  set sources [concat [glob -nocomplain $root/rtl/*.sv $root/tb/*.sv $root/tb/models/*.sv] [glob -nocomplain -type f $root/tests/cases/*/*]]
  set newest 0
  foreach source $sources { set newest [expr {max($newest, [file mtime $source])}] }
  foreach {figure run} {latency_cycles latency groups_per_kcycle workload} {
    set item bench_$figure
    set log $bench_dir/$run.log
    if {![dict exists $goals $item]} {
      result FAIL $figure "no goal for $item in $limits_file"
      continue
    }
    lassign [dict get $goals $item] bound limit
    if {![file readable $log]} {
      result FAIL $figure "cannot read $log: run make bench-local"
      continue
    }
    if {[file mtime $log] < $newest} {
      result FAIL $figure "$log is older than the RTL or the testbench: run make bench-local"
      continue
    }
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set values [lmap line $lines { expr {[regexp "^FIGURE $figure (\[0-9.\]+)\$" $line -> value] ? $value : [continue]} }]
    set verdict_lines [lsearch -all -inline -not -glob $lines "- *"]
    if {[lindex $verdict_lines end] ne "BENCH PASS" || [lsearch -glob $lines "BENCH FAIL*"] >= 0} {
      result FAIL $figure "the $run run did not pass ($log)"
    } elseif {[llength $values] != 1} {
      result FAIL $figure "$log holds [llength $values] FIGURE $figure lines, not one"
    } else {
      set value [lindex $values 0]
      set met [expr {$bound eq "max" ? $value <= $limit : $value >= $limit}]
      result [expr {$met ? "PASS" : "FAIL"}] $figure "$value, [expr {$bound eq "max" ? "at most" : "at least"}] $limit ($log)"
    }
  }
}

set failed [llength [lsearch -all $results FAIL]]
if {$failed} {
  puts "FAIL targets: $failed of [llength $results] items on $database"
  exit 1
}
puts "PASS targets: [llength $results] items on $database"
