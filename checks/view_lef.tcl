# Abstract LEF of the hand-off views against the final DEF
set tech_dir $::env(TECH_DIR)
set view_lef $::env(VIEW_LEF)
set def_file $::env(CHECK_DEF)
set top_layer $::env(TOP_LAYER)

set results {}
proc result {verdict item text} {
  lappend ::results $verdict
  puts [format "%-6s %-17s %s" $verdict $item $text]
}

foreach path [list $tech_dir/tech.lef $view_lef $def_file] {
  if {![file readable $path]} {
    puts "FAIL view-lef: cannot read $path"
    exit 1
  }
}

# technology, cells and macros, then the view and the DEF
read_lef $tech_dir/tech.lef
foreach path [lsort [glob $tech_dir/cells_*.lef $tech_dir/fakeram_*.lef]] { read_lef $path }
read_lef $view_lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "FAIL view-lef: $view_lef holds no macro [$block getName]"
  exit 1
}

# a count, with the first few names when there are any
proc some {names} {
  return [expr {[llength $names] ? "[llength $names] ([join [lrange $names 0 4] {, }])" : 0}]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# die side that a shape touches, or inside
proc side {box width height} {
  lassign $box layer x0 y0 x1 y1
  if {$x0 <= 0} { return west }
  if {$x1 >= $width} { return east }
  if {$y0 <= 0} { return south }
  if {$y1 >= $height} { return north }
  return inside
}

# outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
lassign [$master getOrigin] origin_x origin_y
set same [expr {[$master getWidth] == $width && [$master getHeight] == $height && $origin_x == 0 && $origin_y == 0}]
result [expr {$same ? "PASS" : "FAIL"}] outline [format "LEF %s x %s um at (%s %s), DEF die %s x %s um" \
  [um [$master getWidth]] [um [$master getHeight]] [um $origin_x] [um $origin_y] [um $width] [um $height]]

# shapes of the DEF's pins, in the die's frame, and of the view's
set offset_x [$die xMin]
set offset_y [$die yMin]
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
}
set def_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $offset_x}] [expr {[$box yMin] - $offset_y}] \
        [expr {[$box xMax] - $offset_x}] [expr {[$box yMax] - $offset_y}]]
    }
  }
  dict set def_pins [$bterm getName] [dict create direction [$bterm getIoType] shapes [lsort $shapes]]
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [lsort $shapes]
  } else {
    dict set lef_pins [$mterm getName] [dict create direction [$mterm getIoType] shapes [lsort $shapes]]
  }
}

# pin names and directions
set missing [lmap name [dict keys $def_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $lef_pins] { expr {[dict exists $def_pins $name] ? [continue] : $name} }]
set turned [lmap name [dict keys $def_pins] {
  expr {[dict exists $lef_pins $name] && [dict get $lef_pins $name direction] ne [dict get $def_pins $name direction] ? $name : [continue]}
}]
result [expr {[llength $missing] + [llength $extra] + [llength $turned] ? "FAIL" : "PASS"}] pins \
  [format "%d signal pins in the DEF, %d in the LEF, missing from the LEF %s, only in the LEF %s, with another direction %s" \
    [dict size $def_pins] [dict size $lef_pins] [some $missing] [some $extra] [some $turned]]

# sides, layers and places of the pins found in both
set side_count {}
set other_side {}
set other_layer {}
set moved {}
set worst 0
dict for {name def_pin} $def_pins {
  if {![dict exists $lef_pins $name]} continue
  set def_shapes [dict get $def_pin shapes]
  set lef_shapes [dict get $lef_pins $name shapes]
  set def_sides [lsort -unique [lmap box $def_shapes { side $box $width $height }]]
  set lef_sides [lsort -unique [lmap box $lef_shapes { side $box $width $height }]]
  dict incr side_count [join $def_sides +]
  if {$def_sides ne $lef_sides} { lappend other_side "$name ($def_sides, LEF $lef_sides)" }
  if {[lsort -unique [lmap box $def_shapes { lindex $box 0 }]] ne [lsort -unique [lmap box $lef_shapes { lindex $box 0 }]]} {
    lappend other_layer $name
  }
  if {$def_shapes ne $lef_shapes} {
    lappend moved $name
    if {[llength $def_shapes] == [llength $lef_shapes]} {
      foreach def_box $def_shapes lef_box $lef_shapes {
        foreach a [lrange $def_box 1 end] b [lrange $lef_box 1 end] { set worst [expr {max($worst, abs($a - $b))}] }
      }
    } else {
      set worst inf
    }
  }
}
set sides [join [lmap {key count} $side_count { format "%s %d" $key $count }] ", "]
result [expr {[llength $other_side] ? "FAIL" : "PASS"}] sides "pins on another side [some $other_side], in the DEF $sides"
result [expr {[llength $other_layer] ? "FAIL" : "PASS"}] layers "pins on other layers [some $other_layer]"
set largest [expr {$worst eq "inf" ? "unknown (shape counts differ)" : "[um $worst] um"}]
result [expr {[llength $moved] ? "FAIL" : "PASS"}] places "pins with other shapes [some $moved], largest offset $largest"

# supply straps on the top layer
foreach net $supplies {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
      lappend straps [list $top_layer [expr {[$box xMin] - $offset_x}] [expr {[$box yMin] - $offset_y}] \
        [expr {[$box xMax] - $offset_x}] [expr {[$box yMax] - $offset_y}]]
    }
  }
  set straps [lsort -unique $straps]
  set lef_straps [expr {[dict exists $lef_supplies $net] ? [lsort -unique [dict get $lef_supplies $net]] : {}}]
  set lower [llength [lsearch -all -not -index 0 $lef_straps $top_layer]]
  set found [expr {[llength $straps] && $straps eq [lsearch -all -inline -index 0 $lef_straps $top_layer]}]
  result [expr {$found && !$lower ? "PASS" : "FAIL"}] supply_$net [format "%d %s straps in the DEF, %d %s pin shapes in the LEF, %d pin shapes on lower layers" \
    [llength $straps] $top_layer [llength [lsearch -all -index 0 $lef_straps $top_layer]] $top_layer $lower]
}
if {![llength $supplies]} { result FAIL supplies "the DEF has no supply nets" }

# obstructions on every routing layer up to the top one
set covered {}
foreach box [$master getObstructions] { dict set covered [[$box getTechLayer] getName] 1 }
set bare {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {![dict exists $covered [$layer getName]]} { lappend bare [$layer getName] }
  if {[$layer getName] eq $top_layer} break
}
result [expr {[llength $bare] ? "FAIL" : "PASS"}] obstructions "routing layers without an obstruction: [expr {[llength $bare] ? $bare : {none}}]"

set failed [llength [lsearch -all $results FAIL]]
if {$failed} {
  puts "FAIL view-lef: $failed of [llength $results] items, $view_lef against $def_file"
  exit 1
}
puts "PASS view-lef: [llength $results] items, $view_lef against $def_file"
