source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set faults {}
set die [$block getDieArea]
set core [$block getCoreArea]

# macro orientation and places
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set track [expr {round(0.048 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set expected [expr {[llength $macro_orient] > 1 ? [dict get $macro_orient [$macro getName]] : $macro_orient}]
  if {[$macro getOrient] ne $expected} {
    lappend faults "macro [$macro getName] is in [$macro getOrient], not $expected"
  }
  if {[$box xMin] % $track != 0} {
    lappend faults "macro [$macro getName] is off the M5 track pitch"
  }
  set pin_offset [expr {[$macro getOrient] eq "MX" ? [$box yMax] - round(0.024 * $dbu) : [$box yMin]}]
  if {$pin_offset % $track != 0} {
    lappend faults "macro [$macro getName] puts its pins off the M4 tracks"
  }
  if {$macro_arrangement eq "row" && [$core yMax] - [$box yMax] >= $track} {
    lappend faults "macro [$macro getName] is not on the north edge of the core"
  }
  if {$macro_arrangement eq "column" && [$core xMax] - [$box xMax] >= $track} {
    lappend faults "macro [$macro getName] is not on the east edge of the core"
  }
}
if {$macro_arrangement eq "row"} {
  set lefts [lsort -integer [lmap macro $macros { [$macro getBBox] xMin }]]
  set width [[[lindex $macros 0] getMaster] getWidth]
  for {set i 1} {$i < [llength $lefts]} {incr i} {
    set channel [expr {double([lindex $lefts $i] - [lindex $lefts $i-1] - $width) / $dbu}]
    if {$channel < $macro_channel - 0.05} {
      lappend faults "channel of [format %.2f $channel] um west of a macro, under $macro_channel um"
    }
  }
}

if {$macro_arrangement eq "partitions"} {
  # Facing partitions leave plain channels of at most the specification's 12 um between them.
  foreach macro $macros {
    set box [$macro getBBox]
    set east {}
    set north {}
    foreach other $macros {
      set next [$other getBBox]
      if {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin] && [$next xMin] >= [$box xMax]} {
        lappend east [expr {[$next xMin] - [$box xMax]}]
      }
      if {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin] && [$next yMin] >= [$box yMax]} {
        lappend north [expr {[$next yMin] - [$box yMax]}]
      }
    }
    foreach gaps [list $east $north] {
      if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] > round(12.0 * $dbu)} {
        lappend faults "channel of [format %.2f [expr {double([tcl::mathfunc::min {*}$gaps]) / $dbu}]] um beside [$macro getName], over 12 um"
      }
    }
  }
}

# keep-outs
# No cell stands within the halo of a macro, which keeps the pin channels free for wires.
lassign $row_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
if {$intruders} {
  lappend faults "$intruders cells within the halo of a macro"
}

# pin sides
set sides {}
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      dict set sides [get_full_name $port] $edge
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  if {![dict exists $sides $name]} {
    lappend faults "port $name has no edge in the settings"
    continue
  }
  set box [$term getBBox]
  lassign [split [dict get $sides $name] :] edge span
  set touches [dict create \
    left [expr {[$box xMin] == [$die xMin]}] \
    right [expr {[$box xMax] == [$die xMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] \
    top [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $touches $edge]} {
    lappend faults "port $name is not on the $edge edge"
  } elseif {$span ne ""} {
    lassign [lmap value [split $span -] { expr {round($value * $dbu)} }] begin end
    set along [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$along < $begin || $along > $end} {
      lappend faults "port $name is outside $span um of the $edge edge"
    }
  }
}

# routing layers
lassign [split $signal_layers -] low_layer high_layer
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $high_level} {
  lappend faults "signal routing ends on level [$block getMaxRoutingLayer], not at $high_layer"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          lappend faults "supply pin [$term getName] on $layer, not $supply_layer"
        }
      } elseif {$layer ni $pin_layers} {
        lappend faults "port [$term getName] on $layer"
      }
    }
  }
}

# scan chains
# A chain is followed from its scan_in port through buffers to the SI pin of each register in turn, until a
# QN reaches its scan_out port. Every scan register must lie on exactly one chain.
proc scan_loads {net} {
  set registers {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell] && [[$term getMTerm] getName] eq "SI"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
  }
  return [list $registers $ports]
}

set visited {}
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [scan_loads $net] registers ports
    if {[llength $registers] == 1} {
      set inst [lindex $registers 0]
      if {[dict exists $visited [$inst getName]]} {
        lappend faults "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set visited [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $registers] == 0 && "scan_out\[$chain\]" in $ports} {
      break
    } else {
      lappend faults "chain $chain forks or breaks after $length registers"
      break
    }
  }
  puts "scan chain $chain: $length registers"
  set longest [expr {max($longest, $length)}]
}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $cell] &&
      ![tcl::mathop::| 0 {*}[lmap pattern $unscanned_cells { string match $pattern $cell }]]} {
    incr registers
    if {![dict exists $visited [$inst getName]]} {
      lappend faults "register [$inst getName] is on no chain"
    }
  }
}
puts "scan: $registers registers, $scan_chains chains, the longest $longest"

# outline and macros of the frozen layout
# A later revision keeps the base's die and, at the top, the partitions' places, which are read from the
# base's DEF.
if {[info exists ::env(FROZEN_START)] && $::env(FROZEN_START) ne ""} {
  set file [open $::env(FROZEN_START)]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units] ||
      ![regexp {\nDIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $text -> x1 y1 x2 y2]} {
    error "floorplan targets: no units or die area in $::env(FROZEN_START)"
  }
  set scale [expr {double($dbu) / $def_units}]
  set frozen_die [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
  if {$frozen_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    lappend faults "die differs from the frozen layout's"
  }
  set frozen_macros 0
  if {$macro_arrangement eq "partitions"} {
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text]
    set places {}
    foreach line [split [string range $text $first $last] "\n"] {
      if {[regexp {^\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> name x y orient]} {
        dict set places $name [list $x $y $orient]
      }
    }
    foreach macro $macros {
      set name [$macro getName]
      if {![dict exists $places $name]} {
        lappend faults "partition $name is not in the frozen layout"
        continue
      }
      lassign [dict get $places $name] x y orient
      set location [$macro getLocation]
      if {round($x * $scale) != [lindex $location 0] || round($y * $scale) != [lindex $location 1]} {
        lappend faults "partition $name has moved from the frozen layout's place"
      }
      set orient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]
      if {$orient ne [$macro getOrient]} {
        lappend faults "partition $name is in [$macro getOrient], not the frozen layout's $orient"
      }
      incr frozen_macros
    }
  }
  puts "frozen: die and $frozen_macros partitions compared with $::env(FROZEN_START)"
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL floorplan targets: $fault"
  }
  if {[llength $faults] > 20} {
    puts "FAIL floorplan targets: [expr {[llength $faults] - 20}] more"
  }
  exit 1
}
puts "PASS floorplan targets"
