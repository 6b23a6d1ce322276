# The release's ECO census procedures, with a setup guard that takes ports
source flow/eco_census.tcl

# At 909 ps the list-write outputs sit under the guard's 40 ps of setup
# slack, and get_nets cannot take a port, so a port's net is found through
# its block terminal.
proc guarded_nets {names} {
  set nets {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {[llength $object]} {
      set net [get_nets -quiet -of_objects $object]
    } else {
      set terminal [[ord::get_db_block] findBTerm $name]
      if {$terminal eq "NULL"} { error "setup guard: $name not found" }
      set net [sta::find_net [[$terminal getNet] getName]]
      if {$net eq "NULL" || $net eq ""} { error "setup guard: no net on port $name" }
    }
    if {[llength $net]} { lappend nets $net }
  }
  return $nets
}
