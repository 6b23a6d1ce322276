# Static IR drop at placement, fed at the bump points
source [file join [file dirname [info script]] common.tcl]

# Another checkpoint can be read too (CHECKPOINT), for example the routed
# one with its decap cells.
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "7_place"}]
read_checkpoint $checkpoint
read_libraries $drop_corner
read_constraints func
set_wire_parasitics
estimate_parasitics -placement
set reports $build_dir/reports
if {$checkpoint ne "7_place"} { set reports $reports/drop_$checkpoint }
file mkdir $reports

# The SRAMs' Liberty power is replaced by the specification's figure for each macro.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set macro_total 0.0
dict for {role inst} [find_macros] {
  set watts [expr {[dict get $macro_power_mw [[$inst getMaster] getName]] / 1000.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_total [expr {$macro_total + $watts}]
}
# switching activity
# scan_en is low in the functional mode. Left at the default input
# activity, it toggled every scan flop's multiplexer in the estimate, which
# then moved with the chain order (3.55% on VSS at record-10's global
# route). Propagated from the inputs alone, the logic's activity falls to a
# few mW, so register outputs toggle at 10% a cycle.
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
set_power_activity -pins [get_pins -of_objects [all_registers -cells] -filter "direction == output"] -activity 0.1 -duty 0.5
report_power > $reports/drop_power.txt

set lines [list "# Written by flow/drop.tcl from $build_dir/$checkpoint.odb, corner $drop_corner, sources $build_dir/power/NET.vsrc" \
  [format "macros %.1f mW, supply %.3f V, limit %.1f%% (%.1f mV)" [expr {1000 * $macro_total}] $supply_volts [expr {100 * $ir_drop_limit}] [expr {1000 * $ir_drop_limit * $supply_volts}]]]
set failed {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/power/$net.vsrc -voltage_file $reports/drop_$net.csv -error_file $reports/drop_$net.errors
  # worst drop over the instances' supply pins
  set channel [open $reports/drop_$net.csv]
  set worst 0.0
  set where ""
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} { set worst $drop; set where [lindex $fields 0] }
  }
  close $channel
  lappend lines [format "%s worst drop %.2f mV (%.2f%%) at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] $where]
  if {$worst > $ir_drop_limit * $supply_volts} { lappend failed $net }
}
write_report $reports/drop.txt [join $lines \n]
puts [join $lines \n]
if {[llength $failed]} { error "static IR drop over [expr {100 * $ir_drop_limit}]% on $failed" }
