# Signal net names of the released database, for the cone extraction
read_db $::env(ECO_START)
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
}
set channel [open $::env(OUT) w]
puts $channel [join [lsort $names] \n]
close $channel
