set stage_input $::env(RESULTS)/place/place.odb
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS)/cts
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/repair.tcl

# dead cells
# The scan stitch leaves the buffers that tied the scan outputs low, on nets that now reach nothing but keep
# the ports' names. Such cells, and then their ties, go with their nets. Spare cells, which reach nothing
# either, are kept from repair and stay.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    set loads 0
    foreach term $outputs {
      set net [$term getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {[llength $outputs] && $loads == 0} {
      set nets [lmap term $outputs { $term getNet }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
}
puts "dead cells: $removed removed"

# clock tree
# Where a level sets keep_clock_gates, the clock gates stay where placement put them, beside their enable logic and
# the spare cells; the builder would otherwise move a gate toward the delay that it wants its branch to have.
if {[info exists keep_clock_gates] && $keep_clock_gates} {
  set held 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "clock gates: $held held in place"
}
set_wire_rc -clock -layer M5
clock_tree_synthesis {*}$cts_options
if {[info exists macro_clock_balance] && $macro_clock_balance} {
  source $::env(FLOW_DIR)/macro_clock.tcl
}
if {[info exists register_lead] && $register_lead} {
  source $::env(FLOW_DIR)/register_lead.tcl
}
if {[info exists trunk_sizing] && $trunk_sizing} {
  source $::env(FLOW_DIR)/trunk_sizing.tcl
}

# constraints against the tree
# Port delays count from the mean arrival at the registers, which the constraints find once the tree
# stands, so both modes are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# clock balance
# A clock that is timed together with another but reaches its registers much earlier gets buffers in series
# behind its port, until its mean arrival at the slow corner is within a buffer of the other's. Hold repair
# would otherwise pad every path between the two clocks, the scan paths among them.
estimate_parasitics -placement
if {![info exists balance_offset]} {
  set balance_offset 0
}
foreach {early late} $clock_balance {
  set root [get_nets -of_objects [get_property [get_clocks $early] sources]]
  set inserted 0
  while {[mean_clock_arrival $late func_slow] - $balance_offset - [mean_clock_arrival $early func_slow] > $balance_step} {
    insert_buffer -buffer_cell $balance_cell -net $root -buffer_name ${early}_balance -net_name ${early}_balance
    estimate_parasitics -placement
    incr inserted
  }
  puts "clock balance: $inserted buffers behind $early, mean arrival [format %.1f [mean_clock_arrival $early func_slow]] against [format %.1f [mean_clock_arrival $late func_slow]]"
}

# repair after the tree
if {[info exists keep_clock_gates] && $keep_clock_gates} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
estimate_parasitics -placement
repair_design_free $design_repair_options
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_clock_skew -scenes func_slow > $results/skew.rpt

write_db $results/cts.odb
write_def $results/cts.def
