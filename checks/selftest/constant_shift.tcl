# Liberty view with one shift over each clock-to-output table (NOMINAL VIEW LOAD OUTPUT)

# The shift is the view's difference from the nominal model at the load
# LOAD, plus the pin's own capacitance, taken between the two columns
# around it. Only the clock-to-output tables change.
lassign $argv nominal_path view_path load output_path

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  return $lines
}

set nominal [read_lines $nominal_path]
set view [read_lines $view_path]
if {[llength $nominal] != [llength $view]} { error "$view_path holds [llength $view] lines, $nominal_path [llength $nominal]" }

set lines {}
set group ""
set direction ""
set kind ""
set table ""
set tables 0
foreach nominal_line $nominal line $view {
  if {[regexp {^\s+(pin|bus)\("(.+)"\) \{$} $line -> group pin]} {
    set kind ""
    set direction ""
  }
  regexp {^\s+direction : (\w+);$} $line -> direction
  if {$group eq "pin" && $direction eq "output"} { regexp {^\s+capacitance : (\S+);$} $line -> capacitance }
  if {[regexp {^\s+timing_type : (\w+);$} $line -> type]} { set kind $type }
  regexp {^\s+(\w+)\(\S+\) \{$} $line -> table
  regexp {^\s+index_1\("([^"]+)"\);$} $line -> index
  if {$kind in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
      && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
    if {![regexp {^\s+values\("([^"]+)"\);$} $nominal_line -> nominal_values]} { error "$nominal_path: no values beside: $line" }
    set loads [split $index ,]
    set differences [lmap value [split $values ,] nominal_value [split $nominal_values ,] { expr {$value - $nominal_value} }]
    set total [expr {$load + $capacitance}]

    # linear between the two columns around the load, or beyond the nearest
    set upper 1
    while {$upper < [llength $loads] - 1 && [lindex $loads $upper] < $total} { incr upper }
    set lower [expr {$upper - 1}]
    set fraction [expr {($total - [lindex $loads $lower]) / ([lindex $loads $upper] - [lindex $loads $lower])}]
    set shift [expr {[lindex $differences $lower] + $fraction * ([lindex $differences $upper] - [lindex $differences $lower])}]

    set line $head[join [lmap nominal_value [split $nominal_values ,] { format %.5f [expr {$nominal_value + $shift}] }] ,]$tail
    set table ""
    incr tables
  }
  lappend lines $line
}
if {!$tables} { error "$view_path: no clock-to-output table" }

set channel [open $output_path w]
puts $channel [join $lines \n]
close $channel
puts "wrote $output_path, $tables clock-to-output tables with one shift each"
