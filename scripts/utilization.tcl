source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Utilization is the area of the synthesized standard cells over the core area less the macros. Cells that
# layout adds (taps, port buffers, repair) are counted apart, since the outline is sized before them.
proc box_area {box} {
  expr {double([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}
}
set core_area [box_area [$block getCoreArea]]
set macro_area 0.0
set synthesized_area 0.0
set spare_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_c* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$inst getSourceType] in {NONE NETLIST}} {
    set synthesized_area [expr {$synthesized_area + $area}]
  } else {
    set added_area [expr {$added_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $synthesized_area / $free_area}]
set with_spares [expr {100.0 * ($synthesized_area + $spare_area) / $free_area}]
set with_added [expr {100.0 * ($synthesized_area + $spare_area + $added_area) / $free_area}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
puts [format "utilization: %.1f%% synthesized cells (%.0f um2 over %.0f um2), %.1f%% with the spare cells (%.0f um2), %.1f%% with every cell of layout" \
  $utilization [expr {$synthesized_area / $um2}] [expr {$free_area / $um2}] $with_spares [expr {$spare_area / $um2}] $with_added]

if {![info exists utilization_target]} {
  puts "PASS utilization: the level has no target"
  exit 0
}
set target [dict get $utilization_target $::env(REVISION)]
if {abs($utilization - $target) > $utilization_tolerance} {
  puts "FAIL utilization: [format %.1f $utilization]% is more than $utilization_tolerance points from $target%"
  exit 1
}
puts "PASS utilization: target $target% within $utilization_tolerance points"
