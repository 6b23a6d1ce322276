# Clock trees for clk and cfg_clk, then timing repair at both corners
source [file join [file dirname [info script]] common.tcl]

read_checkpoint 7_place
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach file [liberty_files $name] { read_liberty -corner $corner $file }
}
read_constraints func
set_wire_parasitics
set_dont_use $dont_use_cells
set reports $build_dir/reports/cts
file mkdir $reports

# The platform's clock wire estimate (51 ohm/um) is far above M5's 19, which
# the tree mostly uses.
set_wire_rc -clock -layer M5

# constants through buffers
# Synthesis leaves a few constants behind a buffer that fans out across the
# banks, where its slew breaks the limit and repair_design does not look.
# Those buffers go, and each load gets a tie cell of its own.
set block [ord::get_db_block]
set tied_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} { lappend tied_buffers [$inst getName] }
}
puts "buffers on constants: [llength $tied_buffers]"
if {[llength $tied_buffers]} { remove_buffers {*}$tied_buffers }
set flavour [string map {VT ""} [lindex $vt_list 0]]
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$flavour/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$flavour/H

# port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en and the
# scan inputs get theirs one by one.
set port_buffer BUFx2_ASAP7_75t_$flavour
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name [concat scan_en [lmap port [get_ports scan_in*] {get_full_name $port}]] {
  set net [[$block findBTerm $name] getNet]
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_$label -net_name ${label}_buffered
}
detailed_placement

# SRAM clock pins off the net
# Left on clk, the tree builder gives the macros a tree of their own that is
# clocked well before their registers. They are hung on the register tree
# once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [$pin getNet]
  $pin disconnect
}

# trees
# Leaves of at most 20 sinks within 25 um keep every clock pin's slew low.
set clock_buffer BUFx12f_ASAP7_75t_$flavour
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$flavour -buf_list [list $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -repair_clock_nets -dont_use_dummy_load

# SRAM clock pins onto the register tree
# Most registers beside a macro sit behind a clock gate. Each macro gets a
# buffer of its own, driven from the net that clocks the nearest clock gate
# of its domain, so that it is clocked a little ahead of those registers:
# that costs little setup and eases the macros' 50 ps of input hold.
foreach {inst root} $macro_clocks {
  set nets [list $root]
  set gates {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master] && [[$load getMTerm] getName] eq "CLK"} { lappend gates $cell }
        if {[$load isInputSignal] && [string match BUF* $master]} { lappend next [[$cell findITerm Y] getNet] }
      }
    }
    set nets $next
  }
  if {![llength $gates]} { error "no clock gate under [$root getName] for [$inst getName]" }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best 1e18
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $gate
    }
  }
  set parent [[$nearest findITerm CLK] getNet]
  [$inst findITerm clk] connect $parent
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  insert_buffer -buffer_cell $clock_buffer -net [$parent getName] -load_pins [list [$inst getName]/clk] \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  [[$inst findITerm clk] getNet] setSigType CLOCK
  puts [format "%s beside %s, %.1f um away" [$inst getName] [$nearest getName] [microns $best]]
}
detailed_placement

# registers on trunk nets
# A register left on a net that also drives clock buffers sees the trunk's
# slew, so it gets a buffer of its own.
set trunk_sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
  set pin [expr {[$master isBlock] ? [$inst findITerm clk] : [$inst findITerm CLK]}]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set shared 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} { set shared 1 }
  }
  if {!$shared} continue
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins [list [$inst getName]/[[$pin getMTerm] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name clkbuf_sink_[incr trunk_sinks] -net_name clknet_sink_$trunk_sinks
  [$pin getNet] setSigType CLOCK
}
puts "registers moved off trunk nets: $trunk_sinks"

# long wires behind clock gates
# A gate (ICGx1) that the tree builder left far from its subtree's first
# buffer drives that wire itself, with 90 to 120 ps of slew at SS. Such a
# gate gets a strong buffer beside it.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_slew_limit 40.0
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend loads $name
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
  }
  if {$worst <= $leaf_slew_limit} continue
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins $loads \
    -location [list [microns $x] [microns $y]] -buffer_name clkbuf_gate_[incr gate_buffers] -net_name clknet_gate_$gate_buffers
  [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] setSigType CLOCK
}
puts "clock gates given an output buffer: $gate_buffers"

# long leaves
# Where the legalizer has pushed a leaf buffer away from its sinks (down a
# bank channel, say), the leaf's wire breaks the clock pin slew limit. Such
# a leaf gets a second buffer at its sinks' centre. Clock gates' inputs
# count as sinks here.
estimate_parasitics -placement
set long_leaves 0
set drivers {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  if {[get_property $pin slew_max_rise] <= $leaf_slew_limit} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] $driver }
}
dict for {name driver} $drivers {
  set sinks {}
  set first ""
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[$driver getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$first eq ""} { set first $iterm }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  insert_buffer -buffer_cell $clock_buffer -net [[$driver getNet] getName] -load_pins $sinks \
    -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
    -buffer_name clkbuf_long_[incr long_leaves] -net_name clknet_long_$long_leaves
  [$first getNet] setSigType CLOCK
}
detailed_placement
puts "long leaves given a second buffer: $long_leaves"

# balancing
# The tree builder balances gated and free branches coarsely: after it the
# registers' clock arrivals spread over about 190 ps at SS. Sinks are grouped
# by the cell that drives them, and every group whose latest sink is early
# against a target near the latest group gets delay buffers ahead of its
# driver, or behind it where the driver also clocks a gate or another buffer.
# Delay cells scale with the corner as the tree's buffers do, so the
# balance holds at FF too. Macros aim a little ahead of their registers,
# which eases their 50 ps of input hold.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set delay_buffer BUFx2_ASAP7_75t_$flavour
set delay_estimate 25.0
set balance_tolerance 10.0
set target_percentile 0.95
set macro_lead 20.0

# Port registers, which a port reaches through logic alone or which reach a
# port so, never get more delay than their group lacks: sign-off holds them
# within 50 ps of the mean arrival.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}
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
        if {[is_register $inst]} { dict set port_registers [$inst getName] 1; continue }
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_register $inst]} { dict set port_registers [$inst getName] 1; continue }
      foreach in [$inst getITerms] { if {[$in isInputSignal]} { lappend nets [$in getNet] } }
    }
  }
}

proc leaf_groups {clock} {
  set groups {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name !~ ICG*" [all_registers -clock $clock -cells]] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "[get_full_name $pin] has no clock driver" }
    set key [[$driver getInst] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} { set arrival [expr {$arrival + $::macro_lead}] }
    if {![dict exists $groups $key]} { dict set groups $key [list $driver {} -1e9 0] }
    lassign [dict get $groups $key] driver pins latest ports
    if {[dict exists $::port_registers [[$iterm getInst] getName]]} { incr ports }
    dict set groups $key [list $driver [lappend pins $iterm] [expr {max($latest, $arrival)}] $ports]
  }
  return $groups
}

set inserted 0
set targets {}
set balance_lines {}
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach clock {clk cfg_clk} {
    set groups [leaf_groups $clock]
    set latests [lsort -real [lmap {key group} $groups {lindex $group 2}]]
    if {![dict exists $targets $clock]} {
      dict set targets $clock [lindex $latests [expr {int($target_percentile * ([llength $latests] - 1))}]]
    }
    set target [dict get $targets $clock]
    lappend balance_lines [format "round %d %-7s %4d leaves, latest sink %.1f to %.1f ps, target %.1f ps" \
      $round $clock [llength $latests] [lindex $latests 0] [lindex $latests end] $target]
    dict for {key group} $groups {
      lassign $group driver pins latest ports
      set steps [expr {int(floor(($target - $latest) / $delay_estimate + ($ports ? 0.0 : 0.5)))}]
      if {$target - $latest <= $balance_tolerance || $steps < 1} continue
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
      set location [list [microns $x] [microns $y]]
      if {[string match BUF* [[$inst getMaster] getName]] && [llength [[$driver getNet] getITerms]] == [llength $pins] + 1} {
        set cell $delay_buffer
        set first [$inst findITerm A]
        set loads [list [$inst getName]/A]
      } else {
        set cell $clock_buffer
        set steps 1
        set first [lindex $pins 0]
        set loads [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
          lassign [$iterm getAvgXY] found pin_x pin_y
          set sum_x [expr {$sum_x + $pin_x}]
          set sum_y [expr {$sum_y + $pin_y}]
        }
        set location [list [microns [expr {$sum_x / [llength $pins]}]] [microns [expr {$sum_y / [llength $pins]}]]]
      }
      # insert_buffer adds a number to the names given, so each new buffer is
      # found as the driver of its first load.
      for {set step 0} {$step < $steps} {incr step} {
        incr inserted
        insert_buffer -buffer_cell $cell -net [[$first getNet] getName] -load_pins $loads -location $location \
          -buffer_name clkdelay_$inserted -net_name clkdelay_net_$inserted
        [$first getNet] setSigType CLOCK
        set buffer [[[$first getNet] getFirstOutput] getInst]
        set cell $delay_buffer
        set first [$buffer findITerm A]
        set loads [list [$buffer getName]/A]
      }
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
}
lappend balance_lines "registers moved off trunk nets: $trunk_sinks, clock gates given an output buffer: $gate_buffers, long leaves given a second buffer: $long_leaves, delay buffers added: $inserted"
puts [join $balance_lines \n]

# constraints again, with the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains by clock leaf
# A scan input is fed straight from its chain neighbour's QN, so every link
# between two leaves is a hold path with their skew against it (run cts-4).
# Each chain keeps its flops and its two ends. In between it runs through
# the first flop's leaf, then the other leaves from the latest clock arrival
# to the earliest, and ends in the last flop's leaf, so that almost every
# link crosses to an earlier clock.
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
  }
  if {[llength $found] != 1} { error "[llength $found] scan successors behind [$net getName]" }
  return [lindex $found 0]
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest_first {insts start} {
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict set left $inst [list $x $y]
  }
  set order {}
  set here $start
  while {[dict size $left]} {
    set best ""
    dict for {inst point} $left {
      set cost [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
      if {$best eq "" || $cost < $best_cost} { set best $inst; set best_cost $cost }
    }
    lappend order $best
    set here [dict get $left $best]
    dict unset left $best
  }
  return $order
}

set chain_lines {}
set links_before 0
set links_after 0
set length_before 0
set length_after 0
set removed_buffers 0
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
  set flops {}
  lassign [scan_successor [[$block findBTerm scan_in\[$chain\]] getNet]] kind next
  set head [[$next findITerm SI] getNet]
  while {$kind eq "flop"} {
    lappend flops $next
    lassign [scan_successor [[$next findITerm QN] getNet]] kind next
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  set arrivals {}
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    dict lappend members $leaf $inst
    dict set arrivals $leaf [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set leaves [lmap pair [lsort -real -decreasing -index 1 [lmap {leaf arrival} $arrivals {list $leaf $arrival}]] {lindex $pair 0}]
  set first_leaf [clock_leaf $first]
  set last_leaf [clock_leaf $last]
  set leaves [concat [list $first_leaf] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $leaves $first_leaf] $last_leaf]]
  if {$last_leaf ne $first_leaf} { lappend leaves $last_leaf }

  set order [list $first]
  lassign [$first getLocation] x y
  foreach leaf $leaves {
    set group [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact [dict get $members $leaf] $first] $last]
    foreach inst [nearest_first $group [list $x $y]] {
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }
  lappend order $last
  unset members
  if {[llength $order] != [llength $flops]} { error "chain $chain: [llength $order] flops ordered of [llength $flops]" }

  foreach inst [lrange $flops 1 end] previous [lrange $flops 0 end-1] {
    if {[clock_leaf $inst] ne [clock_leaf $previous]} { incr links_before }
    set length_before [expr {$length_before + [manhattan $inst $previous]}]
  }
  foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
    if {[clock_leaf $inst] ne [clock_leaf $previous]} { incr links_after }
    set length_after [expr {$length_after + [manhattan $inst $previous]}]
  }

  # rewire the scan inputs, then drop buffers left driving nothing
  set old_nets {}
  foreach inst $flops {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
  set source $head
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  foreach net $old_nets {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set output [lindex [$net getITerms] 0]
      set driver [$output getInst]
      if {![$output isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed_buffers
      set net $upstream
    }
  }
  lappend chain_lines [format "chain %2d: %3d flops, %3d leaves" $chain [llength $flops] [llength $leaves]]
}
lappend chain_lines [format "scan links across two leaves: %d before, %d after; flop to flop length %.0f um before, %.0f um after; buffers left driving nothing, removed: %d" \
  $links_before $links_after [microns $length_before] [microns $length_after] $removed_buffers]
puts [join $chain_lines \n]
estimate_parasitics -placement

proc report_corners {stage} {
  global reports
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-6s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "$stage\n[join $lines \n]"
  return $lines
}
set summary [list "# Written by flow/cts.tcl from $build_dir/7_place.odb" {*}$balance_lines {*}[lrange $chain_lines end end]]
lappend summary {*}[report_corners "after the tree"]

# timing repair
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40 -verbose

# legalization
detailed_placement
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -placement

# reports
lappend summary {*}[report_corners "after repair"]
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $reports/skew_$corner.txt
  report_clock_latency -scenes $corner > $reports/latency_$corner.txt
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.txt
}
foreach clock {clk cfg_clk} {
  foreach corner {slow fast} {
    lappend summary [format "%-7s mean register clock arrival at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
write_report $reports/summary.txt [join $summary \n]
report_design_area

write_checkpoint 8_cts
