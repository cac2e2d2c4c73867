# pins of a frozen layout
# A later revision keeps every signal pin of the layout in FROZEN_START at the same layer, shape and
# place, so its pins are copied from that layout's DEF instead of being placed again.
set frozen_def $::env(FROZEN_START)
set file [open $frozen_def]
set text [read $file]
close $file

if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units]} {
  error "frozen pins: no units in $frozen_def"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
  error "frozen pins: no PINS section in $frozen_def"
}

set copied 0
foreach entry [lrange [split $section ";"] 0 end-1] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} {
    continue
  }
  if {[string match "*+ SPECIAL*" $entry]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2]} {
    error "frozen pins: $name has no shape in $frozen_def"
  }
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N\s*$} $entry -> x y]} {
    error "frozen pins: $name is not placed facing north in $frozen_def"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "frozen pins: $name of $frozen_def is no port of [$block getName]"
  }
  set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]]
  set size [list [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
  incr copied
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "frozen pins: [llength $unplaced] ports have no pin in $frozen_def, first [lrange $unplaced 0 4]"
}
puts "frozen pins: $copied pins copied from $frozen_def"
