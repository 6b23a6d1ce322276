# SLVT swaps on the failing functional paths at SS, within a share budget
source [file join [file dirname [info script]] common.tcl]

# run settings
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "vt_swap: $name is not set" }
  return $::env($name)
}
set in_name [setting IN]
set out_name [setting OUT]
set parasitics [setting PARASITICS]
set budget [setting SLVT_BUDGET]
set target [setting SLACK_TARGET_PS]
if {$parasitics ni {placement global_route spef}} { error "vt_swap: PARASITICS must be placement, global_route or spef, not $parasitics" }
if {![string is double -strict $budget] || $budget < 0 || $budget > $slvt_share_limit} {
  error "vt_swap: SLVT_BUDGET $budget is not a share between 0 and $slvt_share_limit"
}
if {![string is double -strict $target]} { error "vt_swap: SLACK_TARGET_PS $target is not a number" }
set batch_least [expr {[info exists ::env(BATCH_CELLS)] ? $::env(BATCH_CELLS) : 50}]
set started [clock seconds]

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
  if {!$cells} { error "vt_swap: no standard cells in the database" }
  return [list $slvt $cells]
}
lassign [slvt_share $block] slvt cells
set slvt_before $slvt
set allowed [expr {int(floor($budget * $cells + 1e-9))}]
if {$slvt > $allowed} {
  error [format "vt_swap: %s already has %d SLVT cells of %d (%.2f%%), above the budget of %.2f%%" \
    $in_name $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $budget}]]
}
if {![llength [get_lib_cells -quiet */*_ASAP7_75t_SL]]} { error "vt_swap: no SLVT cells among the libraries read" }

# clock tree, if the checkpoint has one
set clock_tree 0
foreach port {clk cfg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set clock_tree 1 }
  }
}

# parasitics
# A SPEF goes ahead of the constraints, as the port budgets want. Estimated
# wires come after them, as in the frozen stages, because an estimate made
# ahead of the constraints gave other figures (7 ps on the worst slack after
# global route).
set_wire_parasitics
if {$clock_tree && $parasitics eq "placement"} { set_wire_rc -clock -layer M5 }
proc estimate_wires {} {
  switch $::parasitics {
    placement { estimate_parasitics -placement }
    global_route {
      if {![grt::have_routes]} { error "vt_swap: $::in_name has no global route for its parasitics" }
      estimate_parasitics -global_routing
    }
    spef {}
  }
}
if {$parasitics eq "spef"} { read_spef $build_dir/$in_name.spef }
set ::clock_tree_built $clock_tree
read_constraints func
if {$clock_tree} { set_propagated_clock [all_clocks] }
estimate_wires

proc timing_summary {} {
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
set before [timing_summary]

# Only combinational cells with an SLVT twin are swapped. Registers, clock
# gates, tie cells and anything on a clock net keep their flavour.
set twins {}
proc slvt_twin {inst} {
  global twins
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $twins $name]} {
    set twin ""
    if {![$master isBlock] && ![$master isSequential] && ![regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG|DFF|SDF|DHL|DLL)} $name]
        && [regexp {^(.*_ASAP7_75t)_(L|R)$} $name -> base] && [llength [get_lib_cells -quiet */${base}_SL]]
        && [[ord::get_db] findMaster ${base}_SL] ne "NULL"} {
      set twin ${base}_SL
    }
    dict set twins $name $twin
  }
  set twin [dict get $twins $name]
  if {$twin eq "" || [$inst isDoNotTouch]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  return $twin
}

# Ranking: a cell scores its own delay on each failing path through it,
# weighted by how far that path misses the target against the worst one,
# so cells shared by many bad paths and slow cells on the worst path lead.
# Each endpoint's worst path is walked, up to 5000 endpoints a path group.
# Cells on passing paths are never touched, which keeps SLVT off the short
# paths unless they share a cell with a failing one.
set path_limit 5000
proc ranked_cells {target} {
  global path_limit
  set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
  set scores {}
  set failing 0
  set worst ""
  set worst_movable 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $target} continue
    incr failing
    if {$worst eq ""} { set worst $slack }
    set weight [expr {($target - $slack) / ($target - $worst)}]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
          && ![sta::is_clock $pin]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[slvt_twin $inst] ne ""} {
          set name [$inst getName]
          set score [expr {$weight * ($arrival - $previous)}]
          if {[dict exists $scores $name]} { set score [expr {$score + [dict get $scores $name]}] }
          dict set scores $name $score
          if {$failing == 1} { set worst_movable 1 }
        }
      }
      set previous $arrival
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $scores]
  return [list [dict keys $order] $failing $worst_movable]
}

# swaps in batches
# The flavour that a cell had is kept on the instance, for the leakage
# recovery at the end of the flow.
set swapped {}
set rounds 0
set cut 0
while 1 {
  if {[sta::worst_slack -max] >= $target} {
    set reason [format "the worst slack reached the target of %.1f ps" $target]
    break
  }
  if {$cut} {
    set reason [format "the budget: %d SLVT cells of %d allowed at %.2f%%, the last batch was cut to %d" \
      $allowed $cells [expr {100.0 * $budget}] $cut]
    break
  }
  lassign [ranked_cells $target] candidates failing worst_movable
  if {![llength $candidates]} {
    set reason "no failing path has a cell left to swap ($failing failing endpoints)"
    break
  }

  # Swaps elsewhere can't move the worst slack any more, so they would only
  # spend the budget.
  if {!$worst_movable} {
    set reason "the worst path has no cell left to swap ($failing failing endpoints, [llength $candidates] cells left on the others)"
    break
  }
  set room [expr {$allowed - $slvt}]
  if {$room <= 0} {
    set reason [format "the budget: %d SLVT cells of %d allowed at %.2f%%" $allowed $cells [expr {100.0 * $budget}]]
    break
  }
  # A batch is a tenth of the candidates, so that rounds stay few when many
  # paths fail.
  set batch_size [expr {max($batch_least, [llength $candidates] / 10)}]
  set batch [lrange $candidates 0 [expr {min($batch_size, $room) - 1}]]
  if {[llength $batch] < min($batch_size, [llength $candidates])} { set cut [llength $batch] }
  foreach name $batch {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set twin [slvt_twin $inst]
    replace_cell [sta::find_instance $name] $twin
    set flavour [lindex [split $master _] end]
    set property [odb::dbStringProperty_find $inst vt_origin]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $inst vt_origin $flavour
    } else {
      $property setValue $flavour
    }
    dict incr swapped [regsub {_(L|R)$} $master ""]
    incr slvt
  }
  estimate_wires
  incr rounds
  puts [format "round %3d: %4d of %5d candidates swapped, %4d failing endpoints before, SLVT %d (%.2f%%), setup WNS %.1f ps TNS %.1f ps, %d s" \
    $rounds [llength $batch] [llength $candidates] $failing $slvt [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [expr {[clock seconds] - $started}]]
}
set after [timing_summary]

write_checkpoint $out_name

# The written database is read back and counted again.
set check [odb::dbDatabase_create]
odb::read_db $check $build_dir/$out_name.odb
lassign [slvt_share [[$check getChip] getBlock]] slvt_written cells_written
odb::dbDatabase_destroy $check

set lines [list "# Written by fast/flow/vt_swap.tcl from $build_dir/$in_name.odb: func at SS, $parasitics parasitics[expr {$clock_tree ? ", propagated clocks" : ""}]"]
lappend lines [format "SLVT budget %.2f%% (%d cells), slack target %.1f ps, batches of a tenth of the candidates, at least %d cells" \
  [expr {100.0 * $budget}] $allowed $target $batch_least]
lappend lines [format "SLVT before  %6d of %d cells (%.2f%%)" $slvt_before $cells [expr {100.0 * $slvt_before / $cells}]]
lappend lines [format "SLVT after   %6d of %d cells (%.2f%%), as written" $slvt_written $cells_written [expr {100.0 * $slvt_written / $cells_written}]]
foreach label {before after} figures [list $before $after] {
  lappend lines [format "%-6s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %8.1f ps" $label {*}$figures]
}
lappend lines "rounds: $rounds, cells swapped: [expr {$slvt_written - $slvt_before}], run time [expr {[clock seconds] - $started}] s"
lappend lines "stopped at $reason"
lappend lines "swaps by cell type:"
foreach {type count} [lsort -integer -decreasing -stride 2 -index 1 $swapped] {
  lappend lines [format "  %-24s %5d" $type $count]
}
write_report $build_dir/reports/vt/$out_name.txt [join $lines \n]
puts [join $lines \n]

if {double($slvt_written) / $cells_written > $budget} {
  file delete $build_dir/$out_name.odb
  error [format "vt_swap: %s would carry %.2f%% SLVT, above the budget of %.2f%%" \
    $out_name [expr {100.0 * $slvt_written / $cells_written}] [expr {100.0 * $budget}]]
}
