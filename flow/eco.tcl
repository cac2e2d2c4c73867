set stage_started [clock seconds]
set ::clock_tree_built 1
set stage_input $::env(ECO_START)/final.odb
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS)/final
set eco_log $::env(RESULTS)/eco
file mkdir $eco_log
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set added {}
set removed {}
set touched [dict create]
set fresh [dict create]

# paths before
# The ports' worst paths into the top's own registers, on the start's own extraction.
read_spef $::env(ECO_START)/final.spef
proc eco_paths {when} {
  global eco_log
  set file [open $eco_log/paths_$when.rpt w]
  foreach scene {func_slow func_fast} {
    set kind [expr {$scene eq "func_slow" ? "max" : "min"}]
    foreach {from to} $::eco_watch {
      set paths [find_timing_paths -scenes $scene -path_delay $kind -from $from -to $to]
      if {[llength $paths] == 0} {
        puts $file "$scene $kind from $from to $to: no path"
        continue
      }
      set path [lindex $paths 0]
      puts $file [format "%s %s from %s to %s: slack %.1f ps at %s" $scene $kind $from $to \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $file
  puts [exec cat $eco_log/paths_$when.rpt]
  foreach scene {func_slow func_fast} {
    report_clock_skew -scenes $scene > $eco_log/skew_${scene}_$when.rpt
  }
}

# edits
# Each edit names the nets whose pins it changes, so that only those are routed again.
proc eco_touch {net} {
  global touched fresh
  dict set touched [$net getName] $net
  dict set fresh [$net getName] $net
}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

proc eco_find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$term getNet]
}

proc eco_connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$term getNet] ne "NULL"} {
    eco_touch [$term getNet]
    $term disconnect
  }
  $term connect $net
  eco_touch $net
}

# a new cell and its pins, as eco_cell MASTER NAME {PIN NET ...}
proc eco_cell {master name connections} {
  global block added
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no cell type $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net} $connections {
    eco_connect $inst $pin $net
  }
  lappend added $inst
  return $inst
}

# the signal of an input port behind its input buffer
proc eco_port_signal {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [eco_pin_net $buffer Y]
    }
  }
  error "eco: port $name has no single input buffer"
}

# a gate between a register's pin and the net that drives it, as eco_gate_pin REGISTER PIN MASTER NAME {PIN NET ...}
# The gate's pin A takes the old net and Y drives the register.
# The gate stands beside the register.
proc eco_gate_pin {register pin master name connections} {
  set inst [eco_find_inst $register]
  set old [eco_pin_net $inst $pin]
  set net [eco_net ${name}_out]
  eco_connect $inst $pin $net
  set ::eco_target($name) [$inst getLocation]
  return [eco_cell $master $name [list A $old {*}$connections Y $net]]
}

# a new scan register in the chain ahead of a register of the same clock and scan enable
proc eco_scan_register {master name data ahead} {
  set next [eco_find_inst $ahead]
  set scan_in [eco_pin_net $next SI]
  set inst [eco_cell $master $name [list D $data CLK [eco_pin_net $next CLK] SE [eco_pin_net $next SE] SI $scan_in]]
  set output [eco_net ${name}_qn]
  eco_connect $inst QN $output
  eco_connect $next SI $output
  return $inst
}

# the nearest register whose name matches a pattern, to a point in microns
proc eco_nearest_register {pattern x y} {
  global block dbu
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix / double($dbu) - $x) + abs($iy / double($dbu) - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$inst getName]
    }
  }
  if {$best eq ""} {
    error "eco: no register matches $pattern"
  }
  return $best
}

# placement of new cells
# Every row is filled, so a new cell takes the place of fillers of the same threshold voltage, in a run whose
# width is the cell's or more, nearest to the pins that it joins. It takes the run's voltage, and any rest of the
# run gets fillers again. No other cell moves.
set eco_fillers 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers_by_width [dict create]
foreach master $fill_cells {
  set lib_master [[ord::get_db] findMaster $master]
  dict set fillers_by_width [string index $master end] [$lib_master getWidth] $master
}

proc build_rows {} {
  global block rows occupancy
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set occupancy [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupancy [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [string match FILLER* [$master getName]]]
  }
  dict for {y cells} $occupancy {
    dict set occupancy $y [lsort -integer -index 0 $cells]
  }
}

# A new register stands beside the buffer that drives its clock leaf, so that its clock wire is short and the
# leaf's other sinks keep their arrival.
proc target_of {inst} {
  global dbu
  if {[info exists ::eco_target([$inst getName])]} {
    return $::eco_target([$inst getName])
  }
  if {[$inst getPlacementStatus] ne "NONE"} {
    return [$inst getLocation]
  }
  if {[[$inst getMaster] isSequential]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      foreach term [[$clock getNet] getITerms] {
        if {[$term isOutputSignal] && [[$term getInst] isPlaced]} {
          return [[$term getInst] getLocation]
        }
      }
    }
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[[$term getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] joins no placed cell"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_new_cell {inst {reach_um 30}} {
  global block dbu rows occupancy row_height site_width fillers_by_width removed added
  lassign [target_of $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set reach [expr {int($reach_um * $dbu)}]
  set best {}
  set best_cost 1e30
  dict for {y segments} $rows {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $reach || ![dict exists $occupancy $y]} {
      continue
    }
    set cells [dict get $occupancy $y]
    set start [lsearch -bisect -integer -index 0 $cells [expr {$target_x - $reach}]]
    if {$start < 0} {
      set start 0
    }
    set count [llength $cells]
    for {set i $start} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 x1 name filler
      if {$x0 > $target_x + $reach} {
        break
      }
      if {!$filler} {
        continue
      }
      set voltage [string index [[[$block findInst $name] getMaster] getName] end]
      set end $x1
      set j $i
      set run [list $name]
      while {$end - $x0 < $width} {
        incr j
        if {$j >= $count} {
          break
        }
        lassign [lindex $cells $j] nx0 nx1 nname nfiller
        if {!$nfiller || $nx0 != $end || [string index [[[$block findInst $nname] getMaster] getName] end] ne $voltage} {
          break
        }
        set end $nx1
        lappend run $nname
      }
      if {$end - $x0 < $width} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $target_x) + $dy + ($end - $x0 - $width) * 4}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $x0 $end $run $voltage $i $j]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName] within $reach_um um"
  }
  lassign $best y x0 end run voltage first last

  # the cell takes the run's threshold voltage
  set master_name [[$inst getMaster] getName]
  if {[string index $master_name end] ne $voltage} {
    set other [[ord::get_db] findMaster "[string range $master_name 0 end-1]$voltage"]
    if {$other eq "NULL"} {
      error "eco: $master_name has no twin in voltage $voltage"
    }
    $inst swapMaster $other
  }
  set own_name [$inst getName]
  foreach name $run {
    if {$name eq $own_name} {
      error "eco: $own_name lies in its own run"
    }
    lappend removed $name
    odb::dbInst_destroy [$block findInst $name]
  }
  set inst [$block findInst $own_name]
  if {$inst eq "NULL"} {
    error "eco: $own_name was taken out with the fillers of its run: $run"
  }
  set orient R0
  foreach segment [dict get $rows $y] {
    lassign $segment sx0 sx1 segment_orient
    if {$x0 >= $sx0 && $x0 < $sx1} {
      set orient $segment_orient
    }
  }
  $inst setOrient $orient
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  set entries [list [list $x0 [expr {$x0 + $width}] [$inst getName] 0]]

  # the rest of the run
  set rest_x [expr {$x0 + $width}]
  while {$rest_x < $end} {
    set gap [expr {$end - $rest_x}]
    set filler_width [expr {$gap >= 2 * $site_width ? 2 * $site_width : $site_width}]
    set filler_master [[ord::get_db] findMaster [dict get $fillers_by_width $voltage $filler_width]]
    set filler [odb::dbInst_create $block $filler_master ECO_FILLER_[incr ::eco_fillers]]
    $filler setOrient $orient
    $filler setLocation $rest_x $y
    $filler setPlacementStatus PLACED
    lappend added $filler
    lappend entries [list $rest_x [expr {$rest_x + $filler_width}] [$filler getName] 1]
    incr rest_x $filler_width
  }
  set cells [dict get $occupancy $y]
  dict set occupancy $y [lsort -integer -index 0 [concat [lreplace $cells $first $last] $entries]]
}

proc place_new_cells {} {
  global block start_cells
  build_rows
  set waiting {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![string match ECO_FILLER_* $name] && ![info exists ::legal($name)]} {
      lappend waiting $name
    }
  }
  foreach name $waiting {
    place_new_cell [$block findInst $name]
    set ::legal($name) 1
  }
  puts "eco: [llength $waiting] new cells placed"
  return $waiting
}

# routing of the touched nets
# Their wires are taken out and the global router routes them again; the detailed router then keeps every
# other wire. A net that it cannot reach at a pin (DRT-1231) loses its wires too, and the route is tried again.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc route_touched {round} {
  global block touched results eco_log
  foreach name [place_new_cells] {
    foreach term [[$block findInst $name] getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        eco_touch [$term getNet]
      }
    }
  }
  # A clock net keeps its wires, and the router joins the new sink to them, so that the tree's other sinks keep
  # their arrival.
  global fresh
  set destroyed 0
  set kept 0
  dict for {name net} $fresh {
    if {[$block findNet $name] eq "NULL"} {
      dict unset touched $name
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  global_connect
  global_route -end_incremental
  puts "eco: round $round, [dict size $fresh] nets touched in the round, $destroyed routed again from scratch, $kept clock nets extended"
  set fresh [dict create]
  detailed_route -output_drc $eco_log/drc_$round.rpt -verbose 1
  for {set check 1} {1} {incr check} {
    drt::check_drc -output_file $eco_log/check_${round}_$check.rpt -marker_name eco_check_${round}_$check
    if {[[$block findMarkerCategory eco_check_${round}_$check] getMarkerCount] == 0} {
      break
    }
    if {$check > 3} {
      error "eco: markers are left after three rounds, see $eco_log/check_${round}_$check.rpt"
    }
    set nets [nets_near_markers $eco_log/check_${round}_$check.rpt]
    foreach net $nets {
      eco_touch $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [llength $nets] nets near markers routed again"
    detailed_route -output_drc $eco_log/drc_${round}_$check.rpt -verbose 1
  }
  set faults [check_wiring]
  if {$faults > 0} {
    error "eco: check_wiring finds $faults faults after round $round"
  }
}

proc nets_near_markers {report_file} {
  global block dbu
  set reach [expr {round(2.0 * $dbu)}]
  set file [open $report_file]
  set report [read $file]
  close $file
  set nets [dict create]
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set low_x [expr {round($x0 * $dbu) - $reach}]
    set low_y [expr {round($y0 * $dbu) - $reach}]
    set high_x [expr {round($x1 * $dbu) + $reach}]
    set high_y [expr {round($y1 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] > $high_x || [$box xMax] < $low_x || [$box yMin] > $high_y || [$box yMax] < $low_y} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc extract_and_time {round} {
  global results eco_log
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco_log/round_$round.spef
  read_spef $eco_log/round_$round.spef
  source $::env(FLOW_DIR)/report.tcl
  file copy -force $results/summary.rpt $eco_log/summary_$round.rpt
}

source $::env(ECO_SCRIPT)
eco_paths before

# the change, routed
# The constraints are read again, since some of them name the registers of a clock, new ones among them.
global_route -start_incremental
eco_change
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
route_touched 1
extract_and_time 1

# repair
# Hold and setup are repaired where the change has cost slack, which at the start of the stage every path
# met with the margins in hand. Repair keeps to cells of the same footprint and moves none, so the start's
# cells keep their places, and a new buffer is placed as above. The clock tree is left as it is.
proc hold_untouched {} {
  global block touched start_cells
  set free_cells 0
  foreach inst [$block getInsts] {
    set start [dict exists $start_cells [$inst getName]]
    $inst setDoNotTouch $start
    incr free_cells [expr {!$start}]
  }
  set free_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set free [expr {[dict exists $touched [$net getName]] && [$net getSigType] ne "CLOCK" &&
      ![string match clknet* [$net getName]]}]
    $net setDoNotTouch [expr {!$free}]
    incr free_nets $free
  }
  puts "eco: repair may change $free_cells cells and $free_nets nets"
}

proc release_untouched {} {
  global block
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
}

for {set round 2} {$round <= 3} {incr round} {
  set before [llength [$block getInsts]]
  hold_untouched
  global_route -start_incremental
  repair_design {*}$design_repair_options
  repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_cell_moves -skip_last_gasp \
    -skip_gate_cloning -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -skip_cell_moves -skip_last_gasp
  release_untouched
  if {[llength [$block getInsts]] == $before} {
    global_route -end_incremental
    extract_and_time $round
    break
  }
  route_touched $round
  extract_and_time $round
}


# fill and checks
# Every gap is closed already; the filler step closes any that is left.
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

set moved {}
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set added_now [expr {[llength [$block getInsts]] - $kept}]
set removed_now [expr {[dict size $start_cells] - $kept}]

# database
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
set file [open $eco_log/removed.txt w]
foreach name [lsort [dict keys $start_cells]] {
  if {[$block findInst $name] eq "NULL"} {
    puts $file $name
  }
}
close $file
set file [open $eco_log/added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
source $::env(FLOW_DIR)/report.tcl
eco_paths after

set summary [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets touched, %d s" $added_now \
  $removed_now $resized [llength $moved] [dict size $touched] [expr {[clock seconds] - $stage_started}]]
puts $summary
set file [open $eco_log/summary.txt w]
puts $file $summary
close $file
if {[llength $moved] && ![info exists ::env(ECO_ALLOW_MOVES)]} {
  error "eco: cells of the start moved: [lrange $moved 0 9]"
}
