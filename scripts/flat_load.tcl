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

# signed-off run of each level
# Every copy is timed on the netlist and the parasitics of its level's sign-off run, which must have
# passed as a whole. FLAT_RUN_<level> names another run folder for a level, for instance the base
# revision's tile under the final revision's top.
set copies {
  bushlark_scu {{}}
  point_engine {u_point_engine}
  scatter_tile {u_tile0 u_tile1 u_tile2 u_tile3}
}
set problems {}
set parasitics {}
foreach {level instances} $copies {
  set run build/signoff/$level-$revision
  if {[info exists ::env(FLAT_RUN_$level)] && $::env(FLAT_RUN_$level) ne ""} {
    set run $::env(FLAT_RUN_$level)
  }
  set netlist $run/layout/final.v
  set spef $run/parasitics/$corner.spef

  set verdict none
  set top none
  if {[file exists $run/report.json]} {
    set file [open $run/report.json]
    set report [read $file]
    close $file
    regexp {"top":\s*"([^"]*)"} $report -> top
    regexp {"verdict":\s*"([A-Z]+)"} $report -> verdict
  }
  if {$verdict ne "PASS" || $top ne $level} {
    lappend problems "$level: $run is not a passed sign-off run of $level (top $top, verdict $verdict; FLAT_RUN_$level names another)"
  }
  if {![file exists $netlist]} {
    lappend problems "$level: no routed netlist $netlist"
  }
  if {![file exists $spef]} {
    lappend problems "$level: no $corner parasitics $spef"
  }
  if {[llength $problems]} {
    continue
  }

  read_verilog $netlist
  puts "flat netlist $level: $netlist"
  foreach instance $instances {
    lappend parasitics $instance $spef
  }

  # A run may hold one extraction under every corner's name, and the corners then differ in their cells
  # alone. The log says so.
  set other $run/parasitics/[expr {$corner eq "SS" ? "FF" : "SS"}].spef
  if {[file exists $other] && [file size $other] == [file size $spef]} {
    set first [open $spef rb]
    set second [open $other rb]
    set same 1
    while {$same && ![eof $first]} {
      set same [expr {[read $first 1048576] eq [read $second 1048576]}]
    }
    close $first
    close $second
    if {$same} {
      puts "flat note: $level has the same parasitics in $spef and $other"
    }
  }
}
if {[llength $problems]} {
  error "flat $mode $corner: [join $problems {; }]"
}

if {![link_design bushlark_scu -no_black_boxes]} {
  error "flat $mode $corner: the top does not link from the levels' netlists and the corner's libraries"
}
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    continue
  }
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    error "flat $mode $corner: $instance is not a hierarchical instance of the linked top"
  }
}

# parasitics of every copy
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    read_spef $spef
    puts "flat parasitics top: $spef"
  } else {
    read_spef -path $instance $spef
    puts "flat parasitics $instance: $spef"
  }
}

# annotation
# Drivers whose net reaches no pin or port carry no wire, so they are counted apart. Any other driver
# without parasitics fails the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $results/${mode}_${corner}_annotation.rpt w]
puts -nonewline $file $annotation
close $file

set section ""
set listed {unannotated {} partial {}}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ +(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    error "flat $mode $corner: unexpected line in the annotation report: $line"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
    error "flat $mode $corner: the annotation report does not list its $section drivers"
  }
}

set floating 0
set unannotated {}
foreach name [dict get $listed unannotated] {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "flat $mode $corner: the annotation report names $name, which is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $driver]
  set reached 0
  if {[llength $net]} {
    foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {[get_full_name $object] ne $name} {
        incr reached
      }
    }
  }
  if {$reached} {
    lappend unannotated $name
  } else {
    incr floating
  }
}
set partial [dict get $listed partial]
puts "flat annotation: [llength $unannotated] unannotated and [llength $partial] partly annotated drivers, $floating drivers on nets that reach nothing"
if {[llength $unannotated] || [llength $partial]} {
  set examples [lrange [concat $unannotated $partial] 0 4]
  error "flat $mode $corner: [expr {[llength $unannotated] + [llength $partial]}] drivers lack parasitics, among them [join $examples {, }]"
}

# partition pins
# A net that crosses a partition pin counts as annotated once its driver's side is, even when the other
# side's file lacks it. Each side is therefore looked up in its own file: the top's must connect the
# partition pin, and the partition's must hold the net of the port.
set top_spef [lindex $parasitics 1]
set file [open $top_spef]
set text [read $file]
close $file
set indices {}
foreach {match index instance} [regexp -all -inline -line {^\*([0-9]+) (u_point_engine|u_tile[0-3])$} $text] {
  dict set indices $index $instance
}
set connected {}
if {[dict size $indices]} {
  foreach {match index pin} [regexp -all -inline -line "^\\*I \\*([join [dict keys $indices] |]):(\\S+) " $text] {
    dict set connected [dict get $indices $index]/$pin 1
  }
}

set port_nets {}
foreach {instance spef} [lrange $parasitics 2 end] {
  if {[dict exists $port_nets $spef]} {
    continue
  }
  set file [open $spef]
  set text [read $file]
  close $file
  set names {}
  foreach {match index name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} $text] {
    dict set names $index $name
  }
  set nets {}
  foreach {match index} [regexp -all -inline -line {^\*D_NET \*([0-9]+) } $text] {
    if {[dict exists $names $index]} {
      dict set nets [dict get $names $index] 1
    }
  }
  dict set port_nets $spef $nets
}
unset text

set missing {}
set pins 0
foreach {instance spef} [lrange $parasitics 2 end] {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    incr pins
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]]] > 1
        && ![dict exists $connected $instance/$port]} {
      lappend missing "$instance/$port in $top_spef"
    }
    set net [get_nets -quiet $instance/$port]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] && ![dict exists $port_nets $spef $port]} {
      lappend missing "$instance/$port in $spef"
    }
  }
}
puts "flat partition pins: $pins, [llength $missing] sides without parasitics"
if {[llength $missing]} {
  error "flat $mode $corner: [llength $missing] sides of partition pins lack parasitics, among them [join [lrange $missing 0 4] {, }]"
}

# constraints of the mode
# The top's constraints time every register of the hierarchy, so the port budgets and uncertainties are
# the top's own. Port delays refer to the mean clock arrival, which the constraints measure once the
# tree is marked as built. FLAT_SDC_FUNC names the revision's func constraints, and FLAT_SDC replaces the mode's file
# for a trial.
set sdc constraints/bushlark_scu/$mode.sdc
if {$mode eq "func" && [info exists ::env(FLAT_SDC_FUNC)] && $::env(FLAT_SDC_FUNC) ne ""} {
  set sdc $::env(FLAT_SDC_FUNC)
}
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
puts "flat constraints: $sdc"

# SRAM derate
# The partitions' constraints derate the SRAMs by 10%. Sign-off shows the top only the partitions'
# abstract views, so the top's constraints cannot name the macros, and the derate is set here after them.
foreach macro {fakeram7_64x256 fakeram_256x64} {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
  set masters [get_lib_cells -quiet */$macro]
  if {![llength $instances] || ![llength $masters]} {
    error "flat $mode $corner: no $macro in the flat design to derate"
  }
  set_timing_derate -cell_delay -early 0.90 $masters
  set_timing_derate -cell_delay -late 1.10 $masters
  puts "flat derate $macro: [llength $instances] instances, early 0.90, late 1.10"
}

set clocks [all_clocks]
if {![llength $clocks]} {
  error "flat $mode $corner: $sdc creates no clock"
}
set_propagated_clock $clocks
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    error "flat $mode $corner: [get_name $clock] is not propagated"
  }
}
puts "flat clocks: [lmap clock $clocks {get_name $clock}], propagated"
