# A copy of the placed design with SHIFT points of the core's area added or removed
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_db $build_dir/7_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set change [expr {$::env(SHIFT) / 100.0 * [microns [$core dx]] * [microns [$core dy]]}]
set done 0.0
set count 0

proc area {master} { return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] }

if {$change > 0} {
  # decaps along the rows, which already stop at the macro halos
  set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    while {$done < $change && $x + [$decap getWidth] <= [$box xMax]} {
      set inst [odb::dbInst_create $block $decap extra_decap_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      set done [expr {$done + [area $decap]}]
      set x [expr {$x + [$decap getWidth]}]
      incr count
    }
  }
} else {
  # Logic cells go, largest first. Registers, clock gates, buffers and taps
  # stay, since the constraints name registers and the scan chains run
  # through buffers.
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|BUF|TAP|TIE)} [$master getName]]} continue
    lappend logic [list [area $master] $inst]
  }
  foreach cell [lsort -real -decreasing -index 0 $logic] {
    if {$done <= $change} break
    lassign $cell size inst
    odb::dbInst_destroy $inst
    set done [expr {$done - $size}]
    incr count
  }
}

if {abs($done) < abs($change)} { error [format "could move only %.1f of %.1f um2" $done $change] }
puts [format "%d cells, %+.1f um2" $count $done]
write_db $::env(MUTATED)
