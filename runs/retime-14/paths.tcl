# Worst setup paths of a final database under the grade's constraints,
# read-only; optional in-memory SLVT swap from a list of instances.
# env: FLOW_BUILD (rec14 build/flow or build/eco1/flow), CORNER, MODE,
# OUT (file prefix), SLACK_MAX (ps), SWAP (file of instances, optional)
source $::env(COMMON)

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set slack_max $::env(SLACK_MAX)

read_libraries $corner
if {[info exists ::env(SWAP)] && $::env(SWAP) ne ""} {
  foreach file [lsort [glob $::env(KIT_LIB)/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib*]] { read_liberty $file }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {$stage eq "final"} { read_checkpoint final/$design_top } else { read_checkpoint $stage }
if {[info exists ::env(SWAP)] && $::env(SWAP) ne ""} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if {$stage eq "final"} {
  read_spef $build_dir/final/$design_top.spef
  set ::clock_tree_built 1
  read_constraints $mode fast/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  # placement: ideal clocks, placement parasitics, as the placement report
  read_constraints $mode fast/constraints/$mode.sdc
  set_wire_parasitics
  estimate_parasitics -placement
}

# cell count as the SLVT share counts it
set cells 0
set by_flavour {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  regexp {_([A-Z]+)$} [$master getName] -> flavour
  dict incr by_flavour $flavour
}

proc summary {tag} {
  set line [format "%s %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $tag $::mode $::corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $line
  return $line
}

proc dump {file side limit} {
  set channel [open $file w]
  set paths [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  foreach path $paths {
    set points [get_property $path points]
    set slack [get_property $path slack]
    set stages {}
    set previous [get_property [lindex $points 0] arrival]
    foreach point $points {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        lappend stages "[get_full_name $pin]|[get_property $cell ref_name]|[format %.1f [expr {$time - $previous}]]"
      } else {
        lappend stages "[get_full_name $pin]|port|[format %.1f [expr {$time - $previous}]]"
      }
      set previous $time
    }
    puts $channel [join [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [format %.1f [get_property [lindex $points 0] arrival]] {*}$stages] \t]
  }
  close $channel
  return [llength $paths]
}

set lines [list "cells $cells flavours $by_flavour" [summary before]]

if {[info exists ::env(SWAP)] && $::env(SWAP) ne ""} {
  set channel [open $::env(SWAP)]
  set swapped 0
  foreach name [split [string trim [read $channel]] \n] {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} { set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]] }
    if {[llength $inst] != 1} { error "no single cell $name" }
    set ref [get_property $inst ref_name]
    regsub {_(L|R)$} $ref _SL target
    if {$target eq $ref} continue
    replace_cell $inst $target
    incr swapped
  }
  close $channel
  lappend lines "swapped $swapped" [summary after]
}

if {$mode eq "func"} {
  lappend lines "setup paths [dump $out.setup.tsv max $slack_max]"
}
lappend lines "hold paths [dump $out.hold.tsv min 15]"
write_report $out.summary.txt [join $lines \n]
