# Bad databases for the self-test, each made from the placed design
source [file join [file dirname [info script]] .. scan_chains.tcl]

set mutations $::env(MUTATIONS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set faults {}
set chains [trace_chains $block faults]
if {[llength $faults]} { error "the placed design's chains do not trace: [lindex $faults 0]" }

proc flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

foreach mutation $mutations {
  switch $mutation {
    clock_mix {
      # the second flops of the first and the last chain trade scan inputs
      set last [expr {[dict size $chains] - 1}]
      set first_flop [flop [lindex [dict get $chains 0 flops] 1 0]]
      set last_flop [flop [lindex [dict get $chains $last flops] 1 0]]
      set first_net [[$first_flop findITerm SI] getNet]
      set last_net [[$last_flop findITerm SI] getNet]
      move_pin $first_flop SI $last_net
      move_pin $last_flop SI $first_net
    }
    sync_end {
      # a synchronizer's first stage moved to the end of its chain
      set found 0
      dict for {index chain} $chains {
        set names [lmap entry [dict get $chain flops] { lindex $entry 0 }]
        set position [lsearch -glob $names *stage1*]
        if {$position < 0 || $position == [llength $names] - 1} continue
        set stage [flop [lindex $names $position]]
        set next [flop [lindex $names [expr {$position + 1}]]]
        set tail [flop [lindex $names end]]
        move_pin $next SI [[$stage findITerm SI] getNet]
        move_pin $stage SI [[$tail findITerm QN] getNet]
        set port [$block findBTerm scan_out\[$index\]]
        $port disconnect
        $port connect [[$stage findITerm QN] getNet]
        set found 1
        break
      }
      if {!$found} { error "no chain holds a synchronizer's first stage before its end" }
    }
    slvt {
      # three cells in ten to SLVT
      read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
      set count 0
      foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} $name -> stem]} continue
        if {[incr count] % 10 >= 3} continue
        set master [$db findMaster ${stem}SL]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
      }
    }
    square_die {
      set die [$block getDieArea]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
    }
    wide_outline {
      # die and core 10.8 um wider and 5.4 um taller, still 2:1
      set die [$block getDieArea]
      set core [$block getCoreArea]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10800}] [expr {[$die yMax] + 5400}]]
      $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 10800}] [expr {[$core yMax] + 5400}]]
    }
    default {
      error "unknown mutation $mutation"
    }
  }
}

write_db $::env(MUTATED)
puts "wrote $::env(MUTATED) with $mutations"
