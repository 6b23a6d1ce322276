# Power grid: M1 and M2 rails, M5 straps joined to the macros' M4 pins, M6 and M7 mesh
source [file join [file dirname [info script]] common.tcl]

read_checkpoint 2_floorplan

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# The middle band lies between the bank rows and spans them from west to
# east. Outside it (the macro rows for M6, the front end and the east strip
# for M7) a second set of straps halves the pitch. The output queue and its
# channel keep the plain M7 pitch, since the channel's 534 pins need its
# vertical tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign {1e9 0.0 0.0 1e9} band_x0 band_x1 band_y0 band_y1
dict for {role inst} [find_macros] {
  if {![string match bank* $role]} continue
  set box [$inst getBBox]
  set band_x0 [expr {min($band_x0, [microns [expr {[$box xMin] - [$core xMin]}]])}]
  set band_x1 [expr {max($band_x1, [microns [expr {[$box xMax] - [$core xMin]}]])}]
  if {[$box yMin] < [$core yCenter]} {
    set band_y0 [expr {max($band_y0, [microns [expr {[$box yMax] - [$core yMin]}]])}]
  } else {
    set band_y1 [expr {min($band_y1, [microns [expr {[$box yMin] - [$core yMin]}]])}]
  }
}
puts [format "middle band x %.2f to %.2f, y %.2f to %.2f" $band_x0 $band_x1 $band_y0 $band_y1]

proc add_outside_straps {layer strap low high extent} {
  set pitch [dict get $strap pitch]
  set pair [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  set first [expr {[dict get $strap offset] + $pitch / 2}]
  foreach {from to} [list 0.0 $low $high $extent] {
    set start [expr {$first + ceil(($from - $first) / $pitch) * $pitch}]
    set count [expr {int(floor(($to - $pair - $start) / $pitch)) + 1}]
    if {$count < 1} continue
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch $pitch -offset $start -number_of_straps $count
  }
}
add_outside_straps M6 $m6_strap $band_y0 $band_y1 [microns [$core dy]]
set east_strip_x [expr {[microns [$core dx]] - $output_queue_east_strip}]
add_outside_straps M7 $m7_strap $band_x0 $east_strip_x [microns [$core dx]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's own pitch stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macros: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on its net
require_supplies

# The grid has no pins of its own: the bumps feed it at source points.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# M6 and M7 tracks taken by straps over the middle band
# A track counts as taken where a minimum wire on it would touch a strap or
# break the wide-metal spacing to it.
set band_left [expr {[$core xMin] + [dbu $band_x0]}]
set band_right [expr {[$core xMin] + [dbu $band_x1]}]
set band_low [expr {[$core yMin] + [dbu $band_y0]}]
set band_high [expr {[$core yMin] + [dbu $band_y1]}]
set lines {}
foreach {layer vertical} {M6 0 M7 1} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  set reach [expr {[dbu 0.072] + [$tech_layer getWidth] / 2}]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box yMax] <= $band_low || [$box yMin] >= $band_high || [$box xMax] <= $band_left || [$box xMin] >= $band_right} continue
        if {$vertical} {
          lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }
  }
  set low [expr {$vertical ? $band_left : $band_low}]
  set high [expr {$vertical ? $band_right : $band_high}]
  set offset [dbu 0.016]
  set tracks 0
  set taken 0
  for {set track [expr {$offset + (($low - $offset + $pitch - 1) / $pitch) * $pitch}]} {$track < $high} {incr track $pitch} {
    incr tracks
    foreach span [lsort -unique $spans] {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} { incr taken; break }
    }
  }
  set share [expr {double($taken) / $tracks}]
  lappend lines [format "%s straps over the middle band: %d of %d tracks, %.1f%%" $layer $taken $tracks [expr {100 * $share}]]
  if {$share > $middle_band_track_share} {
    error "$layer straps take [format %.1f [expr {100 * $share}]]% of the middle band's tracks"
  }
}
write_report $build_dir/reports/grid.txt [join $lines \n]
puts [join $lines \n]

write_checkpoint 3_pdn
