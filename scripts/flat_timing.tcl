set revision $::env(REVISION)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set results $::env(FLAT_RESULTS)
set_thread_count $::env(THREADS)
file mkdir $results

# libraries of the corner
# The partitions are read as netlists, so only kit cells and SRAMs come from Liberty.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists and parasitics of each level
# A level's signed-off layout gives its final netlist and the parasitics extracted at each corner, and the
# flow's final stage gives the same with one extraction for both corners. Until either exists the placed
# netlist stands in, without parasitics and with ideal clocks. FLAT_VIEWS names another folder, holding
# LEVEL.v and LEVEL_CORNER.spef, for views made elsewhere.
set copies {
  bushlark_scu {""}
  point_engine {u_point_engine}
  scatter_tile {u_tile0 u_tile1 u_tile2 u_tile3}
}
set parasitics {}
set missing {}
set routed 0
foreach {level instances} $copies {
  if {[info exists ::env(FLAT_VIEWS)] && $::env(FLAT_VIEWS) ne ""} {
    set netlist $::env(FLAT_VIEWS)/$level.v
    set spef $::env(FLAT_VIEWS)/${level}_$corner.spef
  } elseif {[file exists build/signoff/$level-$revision/layout/final.v]} {
    set netlist build/signoff/$level-$revision/layout/final.v
    set spef build/signoff/$level-$revision/parasitics/$corner.spef
    incr routed
  } elseif {[file exists build/$level/$revision/final/final.v]} {
    set netlist build/$level/$revision/final/final.v
    set spef build/$level/$revision/final/final.spef
    incr routed
  } else {
    set netlist build/$level/$revision/place/place.v
    set spef ""
  }
  if {![file exists $netlist]} {
    error "flat timing: no netlist of $level at $netlist"
  }
  read_verilog $netlist
  puts "flat netlist $level: $netlist"
  if {$spef ne "" && [file exists $spef]} {
    foreach instance $instances {
      lappend parasitics $instance $spef
    }
  } else {
    lappend missing $level
  }
}
link_design bushlark_scu

foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    read_spef $spef
    puts "flat parasitics top: $spef"
  } else {
    read_spef -path $instance $spef
    puts "flat parasitics $instance: $spef"
  }
}
foreach level $missing {
  puts "flat parasitics $level: none read, so its wires are not counted"
}
report_parasitic_annotation -report_unannotated > $results/${mode}_${corner}_annotation.rpt

# constraints of the mode
# The top's constraints time every register of the hierarchy, so the port budgets and uncertainties are
# the top's own. Clocks propagate once every level is routed, since placed levels have no tree.
# FLAT_CLOCKS (ideal or propagated) overrides that.
set clocks [expr {$routed == [llength [dict keys $copies]] ? "propagated" : "ideal"}]
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne ""} {
  set clocks $::env(FLAT_CLOCKS)
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/bushlark_scu/$mode.sdc
puts "flat clocks: $clocks"

# reports
set prefix $results/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > ${prefix}_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -format end > ${prefix}_hold_ends.rpt
with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable setup_total { report_tns -max -digits 1 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }
with_output_to_variable hold_total { report_tns -min -digits 1 }

set failed {}
foreach {check worst total} [list setup $setup_worst $setup_total hold $hold_worst $hold_total] {
  if {![regexp {(-?[0-9.]+|INF)\s*$} $worst -> worst] || ![regexp {(-?[0-9.]+)\s*$} $total -> total]} {
    error "flat timing: no $check slack in the reports"
  }
  puts "flat $mode $corner $check: worst slack $worst ps, total negative slack $total ps"
  if {$worst ne "INF" && $worst < 0} {
    lappend failed $check
  }
}
if {[llength $failed]} {
  puts "FAIL flat $mode $corner: [join $failed { and }]"
  exit 1
}
puts "PASS flat $mode $corner"
