# Decaps out for a legalization and back where no new cell stands
# They fill most of the free sites. A decap field laid anew would change the
# neighbours of routed pins all over the block, so each decap goes back to
# its old place, and one that a new or moved cell now covers stays out and
# is listed as removed.
proc decaps_out {} {
  global decap_masters
  set decaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $decap_masters} continue
    lassign [$inst getLocation] x y
    lappend decaps [list [$inst getName] $master $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $decaps
}

proc decaps_back {decaps moved report} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst $moved {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set dropped {}
  foreach decap $decaps {
    lassign $decap name master x y orient
    set overlap 0
    if {[dict exists $taken $y]} {
      set x1 [expr {$x + [$master getWidth]}]
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} { set overlap 1; break }
      }
    }
    if {$overlap} {
      lappend dropped "removed $name [$master getName] (decap under a new cell)"
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set channel [open $report a]
  if {[llength $dropped]} { puts $channel [join $dropped \n] }
  close $channel
  return [llength $dropped]
}
