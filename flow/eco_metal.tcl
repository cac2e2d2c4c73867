set stage_started [clock milliseconds]
set eco_log $::env(RESULTS)/eco
file mkdir $eco_log
set step $::env(ECO_STEP)

# layers of the change
# The changed nets are routed on M2 to M5 and reach the cells' pins on M1, so that V5 and every layer above
# keep their masks.
set eco_layers M2-M5
set eco_top M5

# the highest routing level that a net's wire reaches, vias counted by their upper layer
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_top_level {net} {
  global shapes shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top} {
      set top $level
    }
  }
  return $top
}

proc read_lefs {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

proc read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

proc step_time {} {
  puts [format "eco_metal: step %s took %.1f s" $::step [expr {([clock milliseconds] - $::stage_started) / 1000.0}]]
}

if {$step eq "patch"} {
  set_thread_count $::env(THREADS)
  read_lefs
  read_db $::env(ECO_START)/final.odb
  set block [ord::get_db_block]
  set top_level [[[ord::get_db_tech] findLayer $eco_top] getRoutingLevel]

  # start state
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  proc connections {net} {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
      lappend pins "PIN/[$port getName]"
    }
    return [lsort $pins]
  }
  set start_pins [dict create]
  set high_nets [dict create]
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [connections $net]
    if {![$net isSpecial] && [wire_top_level $net] > $top_level} {
      dict set high_nets [$net getName] 1
    }
  }

  # edits
  # The edit script reconnects pins of cells that are placed already. eco_connect records both nets, and the
  # stage takes every net whose pins differ afterwards as touched as well.
  set touched [dict create]
  proc eco_touch {net} {
    dict set ::touched [$net getName] 1
  }
  proc eco_find_inst {name} {
    set inst [$::block findInst $name]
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
  source $::env(ECO_SCRIPT)
  eco_change

  # cells
  # A metal-only change adds, removes, moves and resizes no cell.
  set added 0
  set removed 0
  set moved 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient ||
        [$inst getPlacementStatus] ne $status} {
      incr moved
    }
  }
  set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
  set cells [format "cells added %d, removed %d, moved %d, resized %d" $added $removed $moved $resized]
  puts "eco_metal: $cells"
  if {$added || $removed || $moved || $resized} {
    error "eco_metal: a metal-only change keeps every cell, but $cells"
  }

  # touched nets
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [connections $net]} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $start_pins] {
    if {[$block findNet $name] eq "NULL"} {
      dict set touched $name 1
    }
  }
  set rerouted {}
  set gone {}
  set faults {}
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[dict exists $high_nets $name]} {
      lappend faults "$name has wire above $eco_top"
    } elseif {$net eq "NULL"} {
      lappend gone $name
    } elseif {[$net isSpecial]} {
      # A supply net may lose a pin, whose wire is the cell's own, but it is never routed here.
      set before [dict get $start_pins $name]
      foreach pin [connections $net] {
        if {$pin ni $before} {
          lappend faults "special net $name gains $pin"
        }
      }
    } else {
      lappend rerouted $name
    }
  }
  if {[llength $faults]} {
    error "eco_metal: the change can't be routed on $eco_layers alone: [join $faults {, }]"
  }
  if {[llength $rerouted] == 0} {
    error "eco_metal: the change leaves no net to route"
  }

  # patched design
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach {names path} [list $rerouted touched.txt $gone removed_nets.txt] {
    set file [open $eco_log/$path w]
    puts -nonewline $file [join [lmap name $names {string cat $name \n}] {}]
    close $file
  }
  puts "eco_metal: [llength $rerouted] nets touched: [join [lrange $rerouted 0 19] { }]"
  write_db $eco_log/patched.odb
  write_def $eco_log/patched.def
  step_time
}

if {$step eq "route"} {
  # The router moves the wires of other nets to make way, whatever their wire type or dont_touch, so every net
  # but the touched ones is held as a special net in a scratch design, with the exact shapes of its wire. The
  # scratch design is read from the patched DEF, into which its wiring is spliced.
  set_thread_count $::env(THREADS)
  read_lefs
  read_def $eco_log/patched.def
  set block [ord::get_db_block]
  set top_level [[[ord::get_db_tech] findLayer $eco_top] getRoutingLevel]
  set cells [llength [$block getInsts]]
  set rerouted [read_names $eco_log/touched.txt]
  set touched [dict create]
  foreach name $rerouted {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_metal: touched net $name is not in patched.def"
    }
    dict set touched $name 1
  }

  # other nets held
  set held 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  puts [format "eco_metal: %d nets held with %d shapes in %.1f s" $held $held_shapes \
    [expr {([clock milliseconds] - $stage_started) / 1000.0}]]

  # spacing of the clock nets
  # A special net loses its non-default rule, and the router would then come up to a clock wire at the layer's
  # own spacing. Near the touched nets' pins each wire of a net with such a rule gets a blockage around it, as
  # wide as the rule's extra spacing; the scratch design alone holds them. The check below covers the whole die.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {10 * $dbu}]
  set windows {}
  foreach name $rerouted {
    set net [$block findNet $name]
    set boxes [concat [lmap term [$net getITerms] {$term getBBox}] [lmap port [$net getBTerms] {$port getBBox}]]
    if {[llength $boxes] == 0} {
      continue
    }
    lappend windows [list [expr {[::tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $reach}] \
      [expr {[::tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $reach}] \
      [expr {[::tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $reach}] \
      [expr {[::tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $reach}]]
  }
  set clock_wires {}
  set blocked 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level || [$rule getLayerRule $layer] eq "NULL"} {
          continue
        }
        set spacing [[$rule getLayerRule $layer] getSpacing]
        set extra [expr {$spacing - [$layer getSpacing]}]
        if {$extra <= 0} {
          continue
        }
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend clock_wires [list [$layer getName] $spacing [$net getName] {*}$corners]
        foreach window $windows {
          lassign $window low_x low_y high_x high_y
          if {[$box xMin] <= $high_x && [$box xMax] >= $low_x && [$box yMin] <= $high_y && [$box yMax] >= $low_y} {
            odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
              [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
            incr blocked
            break
          }
        }
      }
    }
  }
  puts "eco_metal: [llength $clock_wires] wires of nets with a non-default rule, $blocked of them near the change blocked"

  # route
  set_routing_layers -signal $eco_layers -clock $eco_layers
  global_route -allow_congestion -verbose
  # Antennas are cured by metal alone, since a diode would be a new cell.
  detailed_route -output_drc $eco_log/drc.rpt -bridge_antennas -verbose 1

  # checks
  # Markers between held wires and the blockages are the scratch design's own; those that name a touched net
  # count. The final step checks the spliced design whole.
  drt::check_drc -output_file $eco_log/check.rpt -marker_name eco_check
  set file [open $eco_log/check.rpt]
  set report [read $file]
  close $file
  set markers 0
  foreach sources [regexp -all -inline -line {^\s*srcs:.*$} $report] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[dict exists $touched [string range $source 4 end]]} {
        incr markers
        break
      }
    }
  }
  set opens [check_wiring -verbose]
  set faults {}
  if {$markers} {
    lappend faults "$markers markers on touched nets"
  }
  if {$opens} {
    lappend faults "$opens wiring faults"
  }
  if {[llength [$block getInsts]] != $cells} {
    lappend faults "the router changed the cell count from $cells to [llength [$block getInsts]]"
  }
  foreach name $rerouted {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL"} {
      if {$pins > 1} {
        lappend faults "$name has no wire"
      }
      continue
    }
    set level [wire_top_level $net]
    if {$level > $top_level} {
      lappend faults "$name reaches routing level $level"
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      foreach clock_wire $clock_wires {
        lassign $clock_wire clock_layer spacing clock_net low_x low_y high_x high_y
        if {$clock_layer ne $layer} {
          continue
        }
        set dx [expr {max(0, $low_x - [$shape xMax], [$shape xMin] - $high_x)}]
        set dy [expr {max(0, $low_y - [$shape yMax], [$shape yMin] - $high_y)}]
        if {hypot($dx, $dy) < $spacing} {
          lappend faults "$name comes within [expr {round(hypot($dx, $dy))}] of $clock_net on $layer"
        }
      }
    }
  }
  puts "eco_metal: [regexp -all {violation type:} $report] markers in all, $markers on touched nets, $opens wiring faults"
  if {[llength $faults]} {
    error "eco_metal: the touched nets are not routed clean: [join [lsort -unique $faults] {, }]"
  }
  write_def $eco_log/scratch.def
  step_time
}

if {$step eq "load"} {
  # a fresh database from the spliced DEF
  set_thread_count $::env(THREADS)
  read_lefs
  read_def $eco_log/eco.def
  write_db $eco_log/eco.odb
  step_time
}

if {$step eq "final"} {
  set ::clock_tree_built 1
  set stage_input $eco_log/eco.odb
  source $::env(FLOW_DIR)/corners.tcl
  set results $::env(RESULTS)/final
  check_placement -verbose

  # the spliced design checked whole
  # The scratch session saw the other nets only as special wires, so the rules are checked again here, on the
  # nets as they are.
  set block [ord::get_db_block]
  drt::check_drc -output_file $eco_log/final_check.rpt -marker_name eco_final_check
  set markers [[$block findMarkerCategory eco_final_check] getMarkerCount]
  set opens [check_wiring]
  set antennas [check_antennas -report_file $eco_log/antenna.rpt]
  puts "eco_metal: $markers markers, $opens wiring faults and $antennas antenna violations in the spliced design"
  if {$markers || $opens || $antennas} {
    error "eco_metal: the spliced design has $markers markers, $opens wiring faults and $antennas antenna violations"
  }

  # final database
  # The DEF carries no routing layers, so the design's own are set again for the checks that read them.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog $results/final.v

  # timing on extracted wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/final.spef
  read_spef $results/final.spef
  source $::env(FLOW_DIR)/report.tcl
  step_time
}
