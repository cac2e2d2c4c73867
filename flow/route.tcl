set ::clock_tree_built 1
set stage_input $::env(RESULTS)/cts/cts.odb
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS)/route
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/repair.tcl

# global route
# The capacity kept back on each layer leaves the detailed router room for pin access and vias.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
repair_design_free $design_repair_options
repair_setup $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$repair_after_hold} {
  repair_design_free $design_repair_options
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# design repair on the final global routes
# Where a level sets repair_on_routes, nets that the hold buffers, legalization and the incremental routes took over a
# limit are repaired once more, then hold, and legalized before the detailed route.
if {[info exists repair_on_routes] && $repair_on_routes} {
  global_route -start_incremental
  repair_design_free $design_repair_options
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
source $::env(FLOW_DIR)/report.tcl

# detailed route
detailed_route -output_drc $results/drc.rpt -verbose 1

# router check
# The router can end on a marker that its last count missed, such as a cut spacing between the vias of
# two SRAM pins. The die is checked once more, and every net with a pin within 2 um of a marker is routed
# again, which gives the router room that the two nets alone lack. Up to three rounds are made.
proc near {box window} {
  lassign $window low_x low_y high_x high_y
  expr {[$box xMin] <= $high_x && [$box xMax] >= $low_x && [$box yMin] <= $high_y && [$box yMax] >= $low_y}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 2.0
for {set round 1} {1} {incr round} {
  drt::check_drc -output_file $results/check_$round.rpt -marker_name check_$round
  if {[[$block findMarkerCategory check_$round] getMarkerCount] == 0} {
    break
  }
  if {$round > 3} {
    error "router check: markers are left after three rounds, see $results/check_$round.rpt"
  }
  set file [open $results/check_$round.rpt]
  set report [read $file]
  close $file
  set nets {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set window [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
      expr {round($value * $dbu)}
    }]
    foreach inst [$block getInsts] {
      if {![near [$inst getBBox] $window]} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [near [$term getBBox] $window]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "router check: [dict size $nets] nets routed again"
  detailed_route -output_drc $results/drc_$round.rpt -verbose 1
}
check_antennas -report_file $results/antenna.rpt

write_db $results/route.odb
write_def $results/route.def
