source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)
source $::env(LEVEL_SETTINGS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# spares against placed cells
# Placed cells are every cell but fill, taps and the partitions.
set placed 0
set spares {}
set kinds [dict create]
set clusters [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match spare_c* [$inst getName]]} {
    lappend spares $inst
    dict incr kinds [$master getName]
    dict lappend clusters [lindex [split [$inst getName] _] 1] $center
  } elseif {[$master isSequential]} {
    lappend logic $center
  }
}
if {[llength $spares] == 0} {
  puts "FAIL spares: no spare cells"
  exit 1
}
set share [expr {100.0 * [llength $spares] / $placed}]
puts [format "spares: %d of %d placed cells (%.2f%%), %d clusters" [llength $spares] $placed $share [dict size $clusters]]
dict for {master count} $kinds {
  puts "spares: $count $master"
}
if {$share < 1.0} {
  lappend faults [format "spares are %.2f%% of the placed cells, under 1%%" $share]
}

# ties, open outputs and flavour
# A spare gate that is still free has every input on a tie cell and no load; a spare register has its data
# input tied, its clock on a tree and its output on a scan chain.
set free 0
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $master]} {
    lappend faults "[$inst getName] is $master, not RVT"
  }
  if {[string match TIE* $master]} {
    continue
  }
  set used 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL" && [string match SDFH* $master] == 0 && [llength [$net getITerms]] > 1} {
        set used 1
      }
      continue
    }
    if {$pin in {CLK SE SI}} {
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/$pin is open"
      }
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      set used 1
    }
  }
  incr free [expr {!$used}]
}
puts "spares: $free free, [expr {[llength $spares] - $free - [dict get $kinds TIELOx1_ASAP7_75t_R]}] in use"

# reach
# Every register of the level has a cluster within the level's reach, as placement put them.
set spare_slack 5.0
set means {}
dict for {name centers} $clusters {
  set sum_x 0
  set sum_y 0
  foreach center $centers {
    incr sum_x [lindex $center 0]
    incr sum_y [lindex $center 1]
  }
  lappend means [list [expr {$sum_x / [llength $centers]}] [expr {$sum_y / [llength $centers]}]]
}
set farthest 0
foreach cell $logic {
  lassign $cell x y
  set best Inf
  foreach mean $means {
    lassign $mean cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  set farthest [expr {max($farthest, $best)}]
}
set farthest [expr {$farthest / double($dbu)}]
puts [format "spares: the farthest register is %.1f um from a cluster (reach %.1f um, with %.1f um of slack for legalization)" \
  $farthest $spare_reach $spare_slack]
if {$farthest > $spare_reach + $spare_slack} {
  lappend faults [format "a register lies %.1f um from the nearest cluster" $farthest]
}

if {[llength $faults]} {
  puts "FAIL spares: [join $faults {; }]"
  exit 1
}
puts "PASS spares"
