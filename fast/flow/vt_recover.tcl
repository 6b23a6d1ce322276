# Leakage recovery: SLVT cells with setup slack to spare go back to their own flavour
source [file join [file dirname [info script]] common.tcl]

# run settings
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "vt_recover: $name is not set" }
  return $::env($name)
}
set in_name [setting IN]
set out_name [setting OUT]
set parasitics [setting PARASITICS]
set margin [setting MARGIN_PS]
if {$parasitics ni {placement global_route spef}} { error "vt_recover: PARASITICS must be placement, global_route or spef, not $parasitics" }
if {![string is double -strict $margin]} { error "vt_recover: MARGIN_PS $margin is not a number" }
set started [clock seconds]

# The modes judged. Once the clock tree is built, the port delays of both
# modes count from reference pins, and the sign-off SDC helper refuses a
# second mode's delay on the same port in one session, so the routed design
# is judged in func alone. Shift runs at 100 MHz with over 200 ps of setup
# at SS (run fast-2), far above what a swap back to LVT costs.
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
foreach mode $modes {
  if {$mode ni {func shift}} { error "vt_recover: unknown mode $mode in MODES" }
}

read_checkpoint $in_name
read_libraries
set block [ord::get_db_block]

# SLVT share, as the specification counts it
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  if {!$cells} { error "vt_recover: no standard cells in the database" }
  return [list $slvt $cells]
}
lassign [slvt_share $block] slvt_before cells

# clock tree, if the checkpoint has one
set clock_tree 0
foreach port {clk cfg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set clock_tree 1 }
  }
}

# both modes at SS, one scene each
# Each mode's scene is defined just ahead of its constraints: scenes
# defined after the constraints lose the port loads, and a mode defined
# ahead of the other's constraints timed no paths at all. The estimator
# can't be set up again once scenes exist, so estimated wires come after
# the constraints. Only a SPEF is read first, as the port budgets want.
if {$parasitics eq "spef"} {
  read_spef -name wires $build_dir/$in_name.spef
}
set ::clock_tree_built $clock_tree
foreach mode $modes {
  set_mode $mode
  if {$parasitics eq "spef"} {
    define_scene ${mode}_ss -mode $mode -liberty [liberty_files SS] -spef wires
  } else {
    define_scene ${mode}_ss -mode $mode -liberty [liberty_files SS]
  }
  read_constraints $mode
  if {$clock_tree} { set_propagated_clock [all_clocks] }
}
set_wire_parasitics
if {$clock_tree && $parasitics eq "placement"} { set_wire_rc -clock -layer M5 }
proc estimate_wires {} {
  switch $::parasitics {
    placement { estimate_parasitics -placement }
    global_route {
      if {![grt::have_routes]} { error "vt_recover: $::in_name has no global route for its parasitics" }
      estimate_parasitics -global_routing
    }
    spef {}
  }
}
estimate_wires

proc timing_lines {label} {
  set lines {}
  foreach scene [lmap mode $::modes { string cat $mode _ss }] {
    lappend lines [format "%-6s %-8s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps" $label $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  return $lines
}

# leakage at SS (100 C), the corner that this session reads
proc leakage {file} {
  report_power -scene func_ss -format json -digits 6 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set group ""
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*"(\w+)":\s*\{} $line -> name]} { set group $name }
    if {[regexp {"leakage":\s*([-+0-9.eE]+)} $line -> watts]} { dict set found $group $watts }
  }
  foreach group {Combinational Sequential Total} {
    if {![dict exists $found $group]} { error "vt_recover: no $group leakage in $file" }
  }
  return $found
}
set reports $build_dir/reports/vt
file mkdir $reports
set timing_before [timing_lines before]
set leakage_before [leakage $reports/${out_name}_power_before.json]

# The margin is judged on the worst slack of both modes. A design that
# already misses it must not get worse than it was.
set floor [expr {min($margin, [sta::worst_slack -max])}]

# Only the combinational cells that the swaps may touch come back, to the
# flavour recorded at their swap or else LVT.
proc own_flavour {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} { return "" }
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG|DFF|SDF|DHL|DLL)} $name] || ![regexp {^(.*_ASAP7_75t)_SL$} $name -> base]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set flavour L
  set property [odb::dbStringProperty_find $inst vt_origin]
  if {$property ne "NULL" && [$property getValue] in {L R}} { set flavour [$property getValue] }
  foreach choice [list $flavour L] {
    if {[[ord::get_db] findMaster ${base}_$choice] eq "NULL" || ![llength [get_lib_cells -quiet */${base}_$choice]]} { return "" }
  }
  return [list $base $flavour]
}

set candidates {}
foreach inst [$block getInsts] {
  set flavour [own_flavour $inst]
  if {$flavour eq ""} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta::find_pin $pin]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [sta::find_pin $pin]
    }
  }
  dict set candidates [$inst getName] [list [sta::find_instance [$inst getName]] {*}$flavour $outputs $inputs 1.0]
}
set slvt_locked [expr {$slvt_before - [dict size $candidates]}]

proc latest {pins} {
  set time -1e30
  foreach pin $pins {
    set time [expr {max($time, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return $time
}

# Timing is brought up to date at once after every change. With a SPEF and
# no new estimate, pin slacks read straight after replace_cell were stale in
# this OpenROAD, and an undone batch then seemed not to restore the timing.
proc swap_all {cells} {
  foreach {name master} $cells { replace_cell [lindex [dict get $::candidates $name] 0] $master }
  estimate_wires
  sta::worst_slack -max
}

# Cost of a swap: in the SS tables an LVT cell is up to 25% slower than its
# SLVT twin and an RVT cell up to 65%, which is taken on the cell's present
# delay. Cells with equal slack most likely share a path, so they share its
# slack above the margin, cheapest first. A cell goes to LVT where its own
# flavour doesn't fit.
set slowdown {L 0.25 R 0.65}
proc planned_swaps {scale} {
  global candidates margin slowdown
  set groups {}
  dict for {name candidate} $candidates {
    lassign $candidate inst base flavour outputs inputs penalty
    set slack 1e30
    foreach pin $outputs { set slack [expr {min($slack, [get_property $pin slack_max])}] }
    if {$slack <= $margin} continue
    set delay [expr {max(0.0, [latest $outputs] - [latest $inputs])}]
    foreach choice [expr {$flavour eq "L" ? "L" : [list $flavour L]}] {
      set cost [expr {$delay * [dict get $slowdown $choice] * $penalty}]
      if {$slack - $cost > $margin} {
        dict lappend groups [format %.1f $slack] [list $name ${base}_$choice $cost]
        break
      }
    }
  }
  set plan {}
  dict for {slack members} $groups {
    set room [expr {($slack - $margin) * $scale}]
    foreach member [lsort -real -index 2 $members] {
      lassign $member name master cost
      if {$cost > $room} break
      set room [expr {$room - $cost}]
      lappend plan $name $master
    }
  }
  return $plan
}

# rounds of planned swaps
# A cell whose own paths still fall below the margin goes back to SLVT. It
# tries LVT next if it failed as RVT. Otherwise it is planned again at twice
# the cost, three tries in all, because a neighbour on its path may have
# caused the failure. If the worst slack falls below the floor even so, the
# round is undone and the next one plans with a quarter of the slack.
set kept {}
set returned {}
set undone 0
set rounds 0
set scale 1.0
set reason "no SLVT cell left whose swap fits in its slack above the margin"
while 1 {
  set plan [planned_swaps $scale]
  if {![llength $plan]} break
  if {$rounds >= 20} {
    set reason "the limit of 20 rounds, with [expr {[llength $plan] / 2}] planned swaps left"
    break
  }
  incr rounds
  swap_all $plan

  set failed {}
  foreach {name master} $plan {
    foreach pin [lindex [dict get $candidates $name] 3] {
      if {[get_property $pin slack_max] < $margin} {
        lappend failed $name [lindex [dict get $candidates $name] 1]_SL
        break
      }
    }
  }
  if {[llength $failed]} { swap_all $failed }
  if {[sta::worst_slack -max] < $floor} {
    set failed {}
    foreach {name master} $plan { lappend failed $name [lindex [dict get $candidates $name] 1]_SL }
    swap_all $failed
    set scale [expr {$scale / 4}]
    incr undone [expr {[llength $failed] / 2}]
    puts [format "round %2d: %4d planned swaps undone, worst slack fell below %.1f ps" $rounds [expr {[llength $plan] / 2}] $floor]
    if {$scale < 0.02} {
      set reason "a round that broke the floor even with a fiftieth of the slack"
      break
    }
    continue
  }

  incr undone [expr {[llength $failed] / 2}]
  foreach {name master} $plan {
    if {![dict exists $failed $name]} {
      dict incr returned $master
      dict unset candidates $name
    } elseif {[string match *_R $master]} {
      dict set candidates $name [lreplace [dict get $candidates $name] 2 2 L]
    } elseif {[lindex [dict get $candidates $name] 5] < 4} {
      dict set candidates $name [lreplace [dict get $candidates $name] 5 5 [expr {2 * [lindex [dict get $candidates $name] 5]}]]
    } else {
      dict set kept $name 1
      dict unset candidates $name
    }
  }
  puts [format "round %2d: %4d cells swapped back, %3d undone, worst slack %.1f ps, %d s" \
    $rounds [expr {([llength $plan] - [llength $failed]) / 2}] [expr {[llength $failed] / 2}] \
    [sta::worst_slack -max] [expr {[clock seconds] - $started}]]
}

if {[sta::worst_slack -max] < $floor} {
  error [format "vt_recover: worst setup slack %.1f ps is below %.1f ps" [sta::worst_slack -max] $floor]
}
set timing_after [timing_lines after]
set leakage_after [leakage $reports/${out_name}_power_after.json]
lassign [slvt_share $block] slvt_after

write_checkpoint $out_name

set lines [list "# Written by fast/flow/vt_recover.tcl from $build_dir/$in_name.odb: [join $modes { and }] at SS, $parasitics parasitics[expr {$clock_tree ? ", propagated clocks" : ""}]"]
lappend lines [format "setup margin %.1f ps, floor %.1f ps (the margin, or the worst slack at the start if lower)" $margin $floor]
lappend lines [format "SLVT before  %6d of %d cells (%.2f%%)" $slvt_before $cells [expr {100.0 * $slvt_before / $cells}]]
lappend lines [format "SLVT after   %6d of %d cells (%.2f%%)" $slvt_after $cells [expr {100.0 * $slvt_after / $cells}]]
foreach label {before after} figures [list $leakage_before $leakage_after] {
  lappend lines [format "%-6s leakage at SS: combinational %.3f uW, sequential %.3f uW, total with macros %.3f uW" $label \
    [expr {1e6 * [dict get $figures Combinational]}] [expr {1e6 * [dict get $figures Sequential]}] [expr {1e6 * [dict get $figures Total]}]]
}
lappend lines {*}$timing_before {*}$timing_after
lappend lines "SLVT cells that the recovery may not touch (registers, clock cells, dont_touch): $slvt_locked"
lappend lines "rounds: $rounds, cells swapped back: [expr {$slvt_before - $slvt_after}], swaps undone: $undone (cells kept SLVT: [dict size $kept]), run time [expr {[clock seconds] - $started}] s"
lappend lines "stopped at $reason"
lappend lines "cells swapped back, by their new master:"
foreach {type count} [lsort -integer -decreasing -stride 2 -index 1 $returned] {
  lappend lines [format "  %-24s %5d" $type $count]
}
write_report $reports/$out_name.txt [join $lines \n]
puts [join $lines \n]
