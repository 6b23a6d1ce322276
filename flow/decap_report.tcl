# Decap capacitance of the final design, from the kit's cell netlists
source [file join [file dirname [info script]] settings.tcl]

set def_file [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "$build_dir/final/binner.def"}]]
set report_file [file normalize $build_dir/reports/final/decap.txt]
set work_dir [file normalize $build_dir/decap]
file mkdir $work_dir [file dirname $report_file]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# decap masters in the DEF
set counts [dict create]
set in_components 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS\s} $line]} { set in_components 1; continue }
  if {!$in_components} continue
  if {[regexp {^END COMPONENTS} $line]} break
  if {[regexp {^\s*-\s+\S+\s+(DECAP\S*)} $line -> master]} { dict incr counts $master }
}
close $channel
if {!$in_components} { error "$def_file has no COMPONENTS section" }
if {[dict size $counts] == 0} { error "$def_file holds no decap cell" }

# kit files
set kit_roots [list $platform_dir]
if {[info exists ::env(PDK_ROOT)]} { lappend kit_roots $::env(PDK_ROOT)/asap7 }

proc kit_file {pattern} {
  global kit_roots
  foreach root $kit_roots {
    set found [lsort [glob -nocomplain -types f -directory $root $pattern]]
    if {[llength $found]} { return [lindex $found 0] }
  }
  error "no $pattern under $kit_roots"
}

set corner TT
set model_file [kit_file models/ngspice/7nm_$corner.pm]
set osdi_file [kit_file models/osdi/bsimcmg.osdi]
write_text $work_dir/.spiceinit "osdi $osdi_file\n"

# kit netlists by subcircuit
proc subcircuits {path} {
  global netlist_cache
  if {![info exists netlist_cache($path)]} {
    set blocks [dict create]
    set name ""
    foreach line [split [read_text $path] \n] {
      if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> name]} { set body {} }
      if {$name eq ""} continue
      lappend body $line
      if {[regexp -nocase {^\.ends} $line]} {
        dict set blocks $name [join $body \n]
        set name ""
      }
    }
    set netlist_cache($path) $blocks
  }
  return $netlist_cache($path)
}

# The extracted netlist keeps its wiring in PM_<master>% subcircuits, which
# go into the deck with the master. Transistors are renamed to N instances
# for the OSDI model, which also takes no W.
proc master_netlist {path master} {
  set blocks [subcircuits $path]
  if {![dict exists $blocks $master]} { error "$path defines no $master" }
  set lines {}
  dict for {name body} $blocks {
    if {$name ne $master && ![string match "PM_$master%*" $name]} continue
    foreach line [split $body \n] {
      regsub -all {\s\$\S+} $line "" line
      if {[regexp {^[Mm]} $line]} {
        set line N$line
        regsub -nocase {\sw=\S+} $line "" line
      }
      lappend lines $line
    }
  }
  return $lines
}

# Small-signal capacitance from an AC analysis, C = -Im(I(VDD)) / (2 pi f V) with 1 V AC on VDD.
set frequency 1e6
set temperature 25

proc simulate {master kind path} {
  global model_file supply_volts frequency temperature work_dir
  set lines [master_netlist $path $master]
  if {![regexp -nocase -line "^\\.subckt\\s+$master\\s+(.*)\$" [join $lines \n] -> ports]} {
    error "$master: no port list in $path"
  }
  set nodes {}
  foreach port $ports {
    switch -nocase -- $port {
      VDD { lappend nodes vdd }
      VSS { lappend nodes 0 }
      default { error "$master: unexpected port $port in $path" }
    }
  }

  # The cross-coupled pair is started with every nMOS gate at VDD and every
  # pMOS gate at VSS, the state the cell holds on a powered rail.
  set fins 0
  set gates {}
  foreach line $lines {
    if {![regexp -nocase {^N\S*\s+\S+\s+(\S+)\s+\S+\s+\S+\s+([np])mos\S*(.*)} $line -> gate type parameters]} continue
    if {![regexp -nocase {nfin=(\d+)} $parameters -> nfin]} { error "$master: no nfin in '$line'" }
    incr fins $nfin
    if {[string toupper $gate] ni {VDD VSS}} {
      dict set gates [string tolower "x1.$gate"] [expr {$type eq "n" ? $supply_volts : 0.0}]
    }
  }
  if {$fins == 0} { error "$master: no transistor in $path" }

  set deck [list "* $master small-signal capacitance, $kind netlist" \
    ".include $model_file" {*}$lines \
    "X1 [join $nodes] $master" \
    "VDD vdd 0 dc $supply_volts ac 1" \
    ".temp $temperature"]
  dict for {node volts} $gates { lappend deck ".nodeset v($node)=$volts" }
  lappend deck ".control" "op"
  dict for {node volts} $gates { lappend deck "print v($node)" }
  lappend deck "ac lin 1 $frequency $frequency" \
    "let capacitance = -imag(i(vdd)) / (2 * pi * real(frequency))" \
    "print capacitance" ".endc" ".end"
  set deck_file $work_dir/${master}_$kind.sp
  set log_file $work_dir/${master}_$kind.log
  write_text $deck_file [join $deck \n]\n

  # ngspice reads the .spiceinit beside the deck, so it runs in that folder.
  set here [pwd]
  cd $work_dir
  set failed [catch {exec ngspice -b $deck_file >& $log_file} message]
  cd $here
  if {$failed} { error "ngspice failed on $deck_file: $message (see $log_file)" }
  set log [read_text $log_file]

  dict for {node volts} $gates {
    if {![regexp -line "^v\\($node\\) = (\\S+)" $log -> settled]} { error "$log_file: no operating point for $node" }
    if {abs($settled - $volts) > 0.1 * $supply_volts} { error "$master: $node settles at $settled V instead of $volts V" }
  }
  if {![regexp -line {^capacitance = (\S+)} $log -> farads] || ![string is double -strict $farads]} {
    error "$log_file: no capacitance"
  }
  if {$farads <= 0} { error "$master: capacitance $farads F is not positive" }
  return [list $fins [expr {$farads * 1e15}]]
}

# cell areas from the kit's LEF
proc cell_area {master} {
  global platform_dir
  foreach lef [glob -nocomplain $platform_dir/lef/asap7sc7p5t_*.lef] {
    set text [read_text $lef]
    set start [string first "MACRO $master\n" $text]
    if {$start >= 0 && [regexp -start $start {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height]} {
      return [expr {$width * $height}]
    }
  }
  error "no LEF macro $master under $platform_dir/lef"
}

# per master
set rows {}
set netlists {}
set total_count 0
set total_area 0.0
set total_schematic 0.0
set total_extracted 0.0
foreach master [lsort -dictionary [dict keys $counts]] {
  if {![regexp {_([A-Z]+)$} $master -> flavour]} { error "$master: no Vt flavour in the name" }
  set schematic_netlist [kit_file */asap7sc7p5t_*_$flavour.cdl]
  set extracted_netlist [kit_file */asap7sc7p5t_*_$flavour.sp]
  lappend netlists $schematic_netlist $extracted_netlist
  lassign [simulate $master schematic $schematic_netlist] fins schematic_ff
  lassign [simulate $master extracted $extracted_netlist] extracted_fins extracted_ff
  if {$fins != $extracted_fins} { error "$master: $fins fins in the schematic, $extracted_fins extracted" }

  set count [dict get $counts $master]
  set area [cell_area $master]
  set total_pf [expr {$count * $extracted_ff / 1000.0}]
  incr total_count $count
  set total_area [expr {$total_area + $count * $area}]
  set total_schematic [expr {$total_schematic + $count * $schematic_ff / 1000.0}]
  set total_extracted [expr {$total_extracted + $total_pf}]
  lappend rows [format "%-22s %7d %8.4f %5d %10.3f %10.3f %9.3f" $master $count $area $fins $schematic_ff $extracted_ff $total_pf]
}

# report
set lines [list "# Written by flow/decap_report.tcl from $def_file" \
  "# ngspice AC analysis at [format %g $frequency] Hz, $corner models, $supply_volts V, $temperature C" \
  "# models: $model_file" \
  "# netlists: [lsort -unique $netlists]" \
  "# The total takes the extracted netlist, which adds the cell's own wiring to its transistors." \
  "" \
  [format "%-22s %7s %8s %5s %10s %10s %9s" master count "um2/cell" fins "sch fF" "ext fF" "total pF"] \
  {*}$rows \
  "" \
  [format "decap cells: %d, %.1f um2" $total_count $total_area] \
  [format "decap capacitance: %.1f pF (extracted), %.1f pF (schematic)" $total_extracted $total_schematic]]
write_text $report_file [join $lines \n]\n
puts [join $lines \n]
