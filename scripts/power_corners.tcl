set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set revision $::env(REVISION)

proc finite {value} {
  expr {[string is double -strict $value] && $value == $value && abs($value) < 1e30}
}

# libraries of the corner
# The kit's views carry the corner in their names. The SRAMs have one view, which serves every corner.
set kit_libraries 0
set missing {}
foreach library $::env(FLAT_LIBS) {
  if {![file exists $library]} {
    lappend missing $library
  }
  if {[regexp {_(SS|TT|FF)_nldm_} [file tail $library] -> library_corner]} {
    if {$library_corner ne $corner} {
      error "power $mode $corner: $library is a view of the $library_corner corner"
    }
    incr kit_libraries
  }
}
if {[llength $missing]} {
  error "power $mode $corner: [llength $missing] libraries are missing, among them [join [lrange $missing 0 2] {, }]"
}
if {!$kit_libraries} {
  error "power $mode $corner: no cell library of the corner among [llength $::env(FLAT_LIBS)] libraries"
}

source scripts/flat_load.tcl

set top_run build/signoff/bushlark_scu-$revision
if {[info exists ::env(FLAT_RUN_bushlark_scu)] && $::env(FLAT_RUN_bushlark_scu) ne ""} {
  set top_run $::env(FLAT_RUN_bushlark_scu)
}
set runs {}
foreach level {bushlark_scu point_engine scatter_tile} {
  set run build/signoff/$level-$revision
  if {[info exists ::env(FLAT_RUN_$level)] && $::env(FLAT_RUN_$level) ne ""} {
    set run $::env(FLAT_RUN_$level)
  }
  lappend runs "$level $run"
}

set seconds_per_unit [sta::time_ui_sta 1.0]
set top_pins {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    foreach pin [get_pins -of_objects $cell] {
      dict set top_pins [string map {\\ {} / .} [get_full_name $pin]] $pin
    }
  }
}

if {$mode eq "func"} {
  # workload activity
  # The top's sign-off run records the toggle rate (per second) and static probability of every pin of
  # the top's own cells and of every port, from the bench's sustained workload. Those are set as they
  # are. Inside the partitions nothing is recorded, so their cells take the activity that propagates from
  # the pins and clocks at their boundary.
  set activity_file $top_run/activity/activity.tcl
  if {![file exists $activity_file]} {
    error "power $mode $corner: no workload activity $activity_file"
  }
  set file [open $activity_file]
  set lines [split [read $file] \n]
  close $file

  set recorded {}
  foreach line $lines {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      set name [string map {\\ {}} $name]
      if {![finite $density] || ![finite $duty]} {
        error "power $mode $corner: unreadable activity of $name in $activity_file"
      }
      dict set recorded $name [list $density $duty]
    } elseif {[string match "foreach *" $line]} {
      break
    } elseif {[string trim $line] ne ""} {
      error "power $mode $corner: unexpected line in $activity_file: $line"
    }
  }
  if {![dict size $recorded]} {
    error "power $mode $corner: $activity_file records no activity"
  }

  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set pin_groups {}
  set port_groups {}
  set input_ports 0
  set clock_ports 0
  set partition_pins 0
  set other_ports 0
  set unknown {}
  dict for {name value} $recorded {
    if {[dict exists $top_pins $name]} {
      dict lappend pin_groups $value [dict get $top_pins $name]
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      if {$name in $clock_sources} {
        incr clock_ports
      } else {
        dict lappend port_groups $value $port
        incr input_ports
      }
    } elseif {[llength $port] == 1} {
      incr other_ports
    } elseif {[regexp {^(u_point_engine|u_tile[0-3])\.(.+)$} $name -> instance pin_name]
              && [llength [get_pins -quiet $instance/[string map {[ \\[ ] \\]} $pin_name]]]} {
      incr partition_pins
    } else {
      lappend unknown $name
    }
  }
  if {[llength $unknown]} {
    error "power $mode $corner: [llength $unknown] names in $activity_file are not in the flat design, among them [join [lrange $unknown 0 4] {, }]"
  }

  # Clock ports keep the activity of their clocks. Outputs and partition pins are set by what drives them.
  set set_pins 0
  dict for {value pins} $pin_groups {
    lassign $value density duty
    set_power_activity -pins $pins -density [expr {$density * $seconds_per_unit}] -duty $duty
    incr set_pins [llength $pins]
  }
  dict for {value ports} $port_groups {
    lassign $value density duty
    set_power_activity -input_ports $ports -density [expr {$density * $seconds_per_unit}] -duty $duty
  }
  set unrecorded [expr {[dict size $top_pins] - $set_pins}]
  puts "power activity: $activity_file, $set_pins pins of the top and $input_ports input ports set, $clock_ports clock ports and $other_ports output ports left to their clocks and drivers, $partition_pins partition pins left to their drivers, $unrecorded pins of the top without a record"
  if {$unrecorded} {
    set examples {}
    dict for {name pin} $top_pins {
      if {![dict exists $recorded $name]} {
        lappend examples $name
      }
      if {[llength $examples] == 5} {
        break
      }
    }
    error "power $mode $corner: $unrecorded pins of the top's cells have no recorded activity, among them [join $examples {, }]"
  }

  # The file counts per second and the command per time unit, so one pin is read back.
  dict for {name value} $recorded {
    if {[dict exists $top_pins $name] && [lindex $value 0] > 0} {
      set applied [lindex [get_property [dict get $top_pins $name] activity] 0]
      if {![finite $applied] || abs($applied - [lindex $value 0]) > 1e-3 * [lindex $value 0]} {
        error "power $mode $corner: $name reads back $applied transitions a second where [lindex $value 0] was set"
      }
      break
    }
  }
} elseif {$mode eq "shift"} {
  # assumed scan shift
  # This is an estimate. Every scan register and scan input toggles at half the shift rate, 0.5
  # transitions a cycle of scan_clk as random fill gives, and every other input holds still with the
  # resets released. scan_en and test_mode are constants of the mode's constraints, and the clock gates
  # pass the clock.
  set clock [get_clocks -quiet scan_clk]
  if {![llength $clock]} {
    error "power $mode $corner: the constraints of the mode create no scan_clk"
  }
  set scan_cells [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
  if {![llength $scan_cells]} {
    error "power $mode $corner: no scan register in the flat design"
  }
  set scan_outputs [get_pins -of_objects $scan_cells -filter "direction == output"]
  set_power_activity -pins $scan_outputs -activity 0.5 -duty 0.5 -clock scan_clk
  set wanted [expr {0.5 / ([get_property $clock period] * $seconds_per_unit)}]
  set applied [lindex [get_property [lindex $scan_outputs 0] activity] 0]
  if {![finite $applied] || abs($applied - $wanted) > 1e-3 * $wanted} {
    error "power $mode $corner: [get_full_name [lindex $scan_outputs 0]] reads back $applied transitions a second where $wanted was set"
  }
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5 -clock scan_clk
  set held {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match scan_in* $name] && $name ni {scan_en test_mode ctrl_clk rst_n ctrl_rst_n}} {
      lappend held $port
    }
  }
  set_power_activity -input_ports $held -activity 0 -duty 0.5 -clock scan_clk
  set_power_activity -input_ports [get_ports {rst_n ctrl_rst_n}] -activity 0 -duty 1 -clock scan_clk
  puts "power activity: estimate, [llength $scan_cells] scan registers and [llength [get_ports scan_in*]] scan inputs at 0.5 transitions a cycle of scan_clk (period [get_property $clock period]), [expr {[llength $held] + 2}] other inputs held"
} else {
  error "power $mode $corner: no activity for mode $mode"
}

# power by level
# The SRAMs' Liberty power is set aside, and each macro counts with the specification's 2.5 mW, its
# leakage included. Cell leakage is kept apart from the dynamic power.
set sram_mw 2.5
set levels {top u_point_engine u_tile0 u_tile1 u_tile2 u_tile3}
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 15} {
  error "power $mode $corner: [llength $srams] SRAM macros in the flat design, where the floorplan has 15"
}
set sram_count {}
set is_sram {}
foreach sram $srams {
  set level top
  regexp {^(u_point_engine|u_tile[0-3])/} [get_full_name $sram] -> level
  dict incr sram_count $level
  dict set is_sram [get_full_name $sram] 1
}

set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
with_output_to_variable design { report_power -digits 6 }
if {![regexp -line {^Total +(\S+) +(\S+) +(\S+) +(\S+)} $design -> design_internal design_switching design_leakage design_total]
    || ![finite $design_total]} {
  error "power $mode $corner: no total in the power report"
}

set entry {"name": "([^"]*)",\s*"internal": ([^,]+),\s*"switching": ([^,]+),\s*"leakage": ([^,]+),\s*"total": ([-+.0-9eE]+|[a-zA-Z]+)}
set sum 0.0
foreach level $levels {
  set cells [expr {$level eq "top" ? $top_cells : [get_cells $level]}]
  with_output_to_variable report { report_power -instances $cells -digits 6 -format json }
  set dynamic($level) 0.0
  set leakage($level) 0.0
  set count 0
  foreach {match name internal switching leak total} [regexp -all -inline $entry $report] {
    foreach value [list $internal $switching $leak $total] {
      if {![finite $value]} {
        error "power $mode $corner: unreadable power of $name: $match"
      }
    }
    incr count
    set sum [expr {$sum + $total}]
    if {[dict exists $is_sram [string map {\\ {}} $name]]} {
      continue
    }
    set dynamic($level) [expr {$dynamic($level) + $internal + $switching}]
    set leakage($level) [expr {$leakage($level) + $leak}]
  }
  if {!$count} {
    error "power $mode $corner: the power report lists no cell of $level"
  }
  set srams_mw($level) [expr {[dict exists $sram_count $level] ? [dict get $sram_count $level] * $sram_mw : 0.0}]
  set level_mw($level) [expr {1e3 * ($dynamic($level) + $leakage($level)) + $srams_mw($level)}]
}
if {abs($sum - $design_total) > 1e-3 * $design_total} {
  error "power $mode $corner: the cells add up to $sum W, the design to $design_total W"
}

set cells_dynamic 0.0
set cells_leakage 0.0
set srams_total 0.0
set total 0.0
foreach level $levels {
  set cells_dynamic [expr {$cells_dynamic + 1e3 * $dynamic($level)}]
  set cells_leakage [expr {$cells_leakage + 1e3 * $leakage($level)}]
  set srams_total [expr {$srams_total + $srams_mw($level)}]
  set total [expr {$total + $level_mw($level)}]
}
if {![finite $total] || $total <= 0.0} {
  error "power $mode $corner: the total is $total"
}
if {$cells_dynamic <= 0.0} {
  error "power $mode $corner: the cells draw no dynamic power ($cells_dynamic mW)"
}

set tiles [lmap level {u_tile0 u_tile1 u_tile2 u_tile3} { format %.2f $level_mw($level) }]
puts [format "power %s %s: total %.2f mW, cells %.2f mW dynamic and %.3f mW leakage, SRAMs %.2f mW; top %.2f, point engine %.2f, tiles %s mW" \
  $mode $corner $total $cells_dynamic $cells_leakage $srams_total $level_mw(top) $level_mw(u_point_engine) [join $tiles { }]]

# results table
# Each session writes its own row, and the table is rebuilt from every row in the folder.
set file [open $results/${mode}_$corner.row w]
puts $file [list $mode $corner $cells_dynamic $cells_leakage $srams_total $total $level_mw(top) $level_mw(u_point_engine) \
  [expr {$level_mw(u_tile0) + $level_mw(u_tile1) + $level_mw(u_tile2) + $level_mw(u_tile3)}]]
close $file

set table [open $results/power.rst w]
puts $table ".. generated by scripts/power_corners.tcl, revision $revision, from the runs [join [lmap run $runs { join $run { in } }] {, }]"
puts $table ""
puts $table ".. list-table:: Power of the flat hierarchy, revision $revision (mW)"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {mode corner "cells, dynamic" "cells, leakage" SRAMs total top "point engine" "four tiles"} {
  puts $table "   [expr {$heading eq "mode" ? "*" : " "}] - $heading"
}
foreach row_mode {func shift} {
  foreach row_corner {SS TT FF} {
    if {![file exists $results/${row_mode}_$row_corner.row]} {
      continue
    }
    set file [open $results/${row_mode}_$row_corner.row]
    set row [string trim [read $file]]
    close $file
    lassign $row row_mode_read row_corner_read
    puts $table "   * - $row_mode_read[expr {$row_mode_read eq "shift" ? " (estimate)" : ""}]"
    puts $table "     - $row_corner_read"
    puts $table "     - [format %.2f [lindex $row 2]]"
    puts $table "     - [format %.3f [lindex $row 3]]"
    foreach value [lrange $row 4 end] {
      puts $table "     - [format %.2f $value]"
    }
  }
}
close $table
puts "power table: $results/power.rst"
puts "PASS power $mode $corner"
