# scan chains
# The scan registers are cut into equal bands from south to north, one chain each, and every band is walked
# in an even number of strips that alternate in direction, so that a chain starts and ends at the west edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set registers [lsort -integer -index 2 $registers]
set total [llength $registers]
set strip_height [expr {4.32 * $dbu}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lrange $registers $first $last]
  set low [lindex $band 0 2]
  set high [lindex $band end 2]
  set strips [expr {max(2, 2 * round(($high - $low) / (2.0 * $strip_height)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach entry $band {
      set index [expr {min($strips - 1, int(($strips * ([lindex $entry 2] - $low)) / max(1, $high - $low + 1)))}]
      if {$index == $strip} {
        lappend members $entry
      }
    }
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -increasing -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port was tied low in the netlist until now. It joins the last QN, and a tie cell that then drives
  # nothing goes with its net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  set drivers [lmap term [$tied getITerms] { $term getInst }]
  if {[llength [$tied getBTerms]] == 0 && [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $tied
  }
  $port connect $previous
  puts "scan chain $chain: [llength $order] registers"
}

# scan enable tree
# The enable is held constant in both modes, and repair may leave its net alone. Where it still drives
# more than 24 loads here, it gets a tree of buffers by recursive halving of its loads.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap entry $loads { lindex $entry 1 }]
  set ys [lmap entry $loads { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

set enable_net [[$block findBTerm scan_en] getNet]
set level 0
while {[llength [$enable_net getITerms]] > 24} {
  set loads {}
  foreach term [$enable_net getITerms] {
    set box [$term getBBox]
    lappend loads [list [$term getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach group [split_loads $loads 24] {
    set pins [lmap entry $group { lindex $entry 0 }]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name scan_en_buffer_$level -net_name scan_en_net_$level
  }
  incr level
}
puts "scan enable: $level levels of buffers"
