# Four-state RTL simulation in Icarus
set work $::env(CHECK_WORK)
set cells $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set timeout [expr {[info exists ::env(SIM_TIMEOUT)] ? $::env(SIM_TIMEOUT) : 600}]
set mutation [expr {[info exists ::env(FOUR_STATE_MUTATION)] ? $::env(FOUR_STATE_MUTATION) : ""}]
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set testbench [expr {[info exists ::env(FOUR_STATE_TB)] ? $::env(FOUR_STATE_TB) : "checks/four_state_tb.sv"}]
set started [clock seconds]
file mkdir $work

proc fail {text} {
  puts "FAIL four-state: $text"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# RTL in the order of design.json
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} [read_text $design_json] -> list]} { fail "no files list in $design_json" }
set rtl [regexp -all -inline {[^\s",]+} $list]
if {![llength $rtl]} { fail "$design_json lists no RTL" }

# The lost reset of the packer's head register, which must show up as an
# unknown lw_valid.
if {$mutation eq "lost_reset"} {
  file mkdir $work/mutated
  set path rtl/output_packer.sv
  set text [read_text $path]
  set changed [string map {"head <= 1'b0;" "head <= head;"} $text]
  if {$changed eq $text} { fail "mutation $mutation found nothing to change in $path" }
  set channel [open $work/mutated/output_packer.sv w]
  puts -nonewline $channel $changed
  close $channel
  set rtl [lmap file $rtl { expr {$file eq $path ? "$work/mutated/output_packer.sv" : $file} }]
} elseif {$mutation ne ""} {
  fail "unknown mutation '$mutation'"
}

# SRAM models that write plainly, and the kit's flop file for the clock
# gate cell
set sources [concat $rtl [lsort [glob tb/models/fakeram_*.sv]] [glob $cells/asap7sc7p5t_SEQ_RVT_*.v] $testbench]
if {[catch {exec iverilog -g2012 -s four_state_tb -o $work/four_state.vvp {*}$sources > $work/compile.log 2>@1}]} {
  puts [exec tail -20 $work/compile.log]
  fail "iverilog stopped, see $work/compile.log"
}

# Constructs that Icarus takes only in part are listed, not judged.
set whole_vectors {}
set notes {}
foreach line [split [read_text $work/compile.log] \n] {
  if {[regexp {sorry: constant selects in always_\* processes.* all bits in '(\w+)} $line -> name]} {
    dict set whole_vectors $name 1
  } elseif {[regexp {sorry: (.*)$} $line -> text] && ![string match *ifnone* $text]} {
    dict incr notes $text
  }
}
if {[dict size $whole_vectors]} {
  puts "note: iverilog makes always_comb processes sensitive to all bits of [join [dict keys $whole_vectors] {, }]"
}
dict for {text count} $notes { puts "note: iverilog ($count times): $text" }

set failed [catch {exec timeout $timeout vvp -n $work/four_state.vvp > $work/sim.log 2>@1} result]
set log [read_text $work/sim.log]
set shown 0
foreach line [split $log \n] {
  if {[regexp {ps: |reads|beats:|judged|no list entry|^ERROR|^FATAL} $line] && [incr shown] <= 20} { puts $line }
}
set seconds [expr {[clock seconds] - $started}]
if {$failed} { fail "vvp ended abnormally or ran past $timeout s ($result, $seconds s)" }
if {![regexp -line {^FOUR-STATE (PASS|FAIL).*$} $log summary verdict]} { fail "no verdict in $work/sim.log ($seconds s)" }
set assertions [regexp -all -line {^(ERROR|FATAL)} $log]
if {$verdict ne "PASS" || $assertions} { fail "$summary, $assertions failed assertions ($seconds s)" }
puts "PASS four-state: no unknown control output after reset ($seconds s)"
