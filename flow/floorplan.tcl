# Floorplan: outline, macros, pins and taps
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_dir/tech.lef
foreach vt $vt_list { read_lef $tech_dir/cells_$vt.lef }
foreach macro $macro_masters { read_lef $tech_dir/$macro.lef }
read_libraries
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_constraints func

# outline
set site_width 0.054
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech_dir/tracks.tcl
set core_box [[ord::get_db_block] getCoreArea]
set core_height [expr {[microns [$core_box dy]]}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# macro places
# The output queue pair stands against the east strip, facing its own
# channel. Banks sit in pairs facing an 8 um channel, four pairs to a row,
# and the rows end a short gap west of the output queue, so that the front
# end keeps the area south and east of the input queue.
set queue_x [expr {$core_width - $output_queue_east_strip - 2 * $macro_width - $output_queue_channel}]
set queue_y [expr {($core_height - $queue_height) / 2}]
set pair_width [expr {2 * $macro_width + $bank_channel}]
set rows_width [expr {4 * $pair_width + 2 * $bank_pair_gap + $bank_centre_gap}]
set row_start [expr {$queue_x - $bank_row_queue_gap - $rows_width}]
if {$row_start < $macro_width + 2 * $macro_halo} {
  error [format "a %.2f um core leaves the bank rows only %.2f um from the west edge" $core_width $row_start]
}
set places {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$row_start + $pair * ($pair_width + $bank_pair_gap) + ($pair >= 2 ? $bank_centre_gap - $bank_pair_gap : 0)}]
  foreach {row y west east} [list 0 [expr {$core_height - $bank_height}] MY R0 1 0.0 R180 MX] {
    set left [expr {8 * $row + 2 * $pair}]
    dict set places bank$left [list $x $y $west]
    dict set places bank[expr {$left + 1}] [list [expr {$x + $macro_width + $bank_channel}] $y $east]
  }
}
dict set places input_queue [list 0.0 [expr {$core_height - $queue_height}] MY]
dict set places output_queue_a [list $queue_x $queue_y MY]
dict set places output_queue_b [list [expr {$queue_x + $macro_width + $output_queue_channel}] $queue_y R0]
set centre_gap [expr {$row_start + 2 * $pair_width + $bank_pair_gap + $bank_centre_gap / 2}]
puts [format "bank rows x %.2f to %.2f, output queue x %.2f, centre gap at %.2f" $row_start [expr {$row_start + $rows_width}] $queue_x $centre_gap]

# Macro origins go on the site grid in x and on the M4 track grid in y.
# A macro mirrored top to bottom has its pins off the tracks by the
# mirrored offset, so it moves up until its pins are on them again; pins
# off the tracks cannot be reached by the router.
set macros [find_macros]
set m4_pitch 0.048
set m4_offset 0.012
proc track_error {inst} {
  global m4_pitch m4_offset
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    set error [expr {fmod([microns $y] - $m4_offset, $m4_pitch)}]
    if {$error < 0} { set error [expr {$error + $m4_pitch}] }
    return $error
  }
}
dict for {role inst} $macros {
  lassign [dict get $places $role] x y orientation
  set x [expr {$core_margin + round($x / $site_width) * $site_width}]
  set y [expr {$core_margin + floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set error [track_error $inst]
  if {$error > 0.0005 && $error < $m4_pitch - 0.0005} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y + [dbu [expr {$m4_pitch - $error}]]}]
  }
  set error [track_error $inst]
  if {$error > 0.0005 && $error < $m4_pitch - 0.0005} {
    error [format "%s has its pins %.3f um off the M4 tracks" $role $error]
  }
  $inst setPlacementStatus FIRM
}

require_legal_macros

# pins
# Each port goes to its edge and span by name, evenly spread and on track;
# a port that no rule names stops the flow.
proc spread {names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / max($count, 1)}]
  set result {}
  set index 0
  foreach name $names {
    lappend result $name [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
  return $result
}

proc bit_order {names} {
  return [lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
  }}} $names]
}

set block [ord::get_db_block]
set groups {vertex {} list {} register {} clock {} scan_west {} scan_east {}}
set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_in*]]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[string match vtx_* $name]} {
    dict lappend groups vertex $name
  } elseif {[string match lw_* $name]} {
    dict lappend groups list $name
  } elseif {[string match cfg_* $name]} {
    dict lappend groups register $name
  } elseif {$name in {clk rst_n}} {
    dict lappend groups clock $name
  } elseif {$name eq "scan_en"} {
    dict lappend groups scan_west $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    dict lappend groups [expr {$chain >= $chain_count / 2 ? "scan_west" : "scan_east"}] $name
  } else {
    error "port $name has no pin rule"
  }
}

set m5_pitch 0.048
proc on_track {value pitch} {
  return [expr {0.012 + round(($value - 0.012) / $pitch) * $pitch}]
}
set half_list [expr {$core_height / 2}]
set scan_east_span [list [expr {$core_width - $scan_pin_east_margin - ([lindex $scan_pin_west_span 1] - [lindex $scan_pin_west_span 0])}] [expr {$core_width - $scan_pin_east_margin}]]
set pin_edges [list \
  vertex    [list west  {*}$vertex_pin_span] \
  list      [list east  [expr {$half_list - $list_pin_half_span}] [expr {$half_list + $list_pin_half_span}]] \
  register  [list north {*}$register_pin_span] \
  clock     [list north [expr {$centre_gap - 1.0}] [expr {$centre_gap + 1.0}]] \
  scan_west [list south {*}$scan_pin_west_span] \
  scan_east [list south {*}$scan_east_span]]
foreach {group edge} $pin_edges {
  lassign $edge side low high
  set names [bit_order [dict get $groups $group]]
  if {$group in {scan_west scan_east}} {
    set names [lsort -command {apply {{a b} {
      regexp {(\d+)} $a -> chain_a
      regexp {(\d+)} $b -> chain_b
      if {![info exists chain_a]} { return -1 }
      if {![info exists chain_b]} { return 1 }
      if {$chain_a != $chain_b} { return [expr {$chain_a - $chain_b}] }
      return [string compare $a $b]
    }}} $names]
  }
  foreach {name offset} [spread $names [expr {$core_margin + $low}] [expr {$core_margin + $high}]] {
    switch $side {
      west  { set location [list 0 [on_track $offset $m4_pitch]]; set layer $pin_layer_horizontal; set size {0.2 0.024} }
      east  { set location [list $die_width [on_track $offset $m4_pitch]]; set layer $pin_layer_horizontal; set size {0.2 0.024} }
      north { set location [list [on_track $offset $m5_pitch] $die_height]; set layer $pin_layer_vertical; set size {0.024 0.2} }
      south { set location [list [on_track $offset $m5_pitch] 0]; set layer $pin_layer_vertical; set size {0.024 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}

# taps, with the tap cell as end cap so that short rows beside macros keep one
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_checkpoint 2_floorplan
