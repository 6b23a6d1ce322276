# Registers whose next state differs between the released and the patched netlist
# Each netlist comes as its combinational view from eco/flow/cones.py, in
# which register, clock gate and macro pins are ports. An input that equiv
# cannot prove equal is a changed next state.
set tech_dir $::env(TECH_DIR)
set gold $::env(GOLD)
set gate $::env(GATE)
set out $::env(OUT)

foreach lib [lsort [glob $tech_dir/lib/SS/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*.lib]] {
  yosys read_liberty -overwrite -ignore_miss_func $lib
}
yosys read_verilog $gold
yosys rename binner_comb gold
yosys read_verilog $gate
yosys rename binner_comb gate
yosys flatten gold gate
yosys opt_clean
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -o $out.status equiv_status

# register inputs that changed
set channel [open $out.status]
set text [read $channel]
close $channel
if {![regexp {Found a total of (\d+) unproven} $text -> unproven]} {
  if {![regexp {Equivalence successfully proven} $text]} { error "no verdict in $out.status" }
  set unproven 0
}
set names {}
foreach {match name} [regexp -all -inline {Unproven \$equiv \S+ \\(\S+)_gold } $text] {
  if {![string match state:* $name]} { error "output $name changed: only register, clock gate and macro inputs are handled" }
  lappend names [string range $name 6 end]
}
if {[llength $names] != $unproven} { error "[llength $names] unproven inputs read, $unproven reported" }
set channel [open $out w]
puts $channel "# Written by eco/flow/changed.tcl: register inputs whose function differs from $gold"
puts $channel [join [lsort $names] \n]
close $channel
