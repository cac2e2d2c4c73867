# Vt trial on a released layout under the grade's constraints, in the session of scripts/grade_start.tcl (its
# START_* variables): at SS, logic cells of the paths under the repair margin go from RVT to LVT round after
# round, then those still under it to SLVT, and the swaps are written to VT_TRIAL_SWAPS. Given
# VT_TRIAL_REPLAY, or at another corner, the swaps are read back and hold and power are reported.
source scripts/grade_start.tcl

set margin 20
set swaps $::env(VT_TRIAL_SWAPS)
set skip {SDF* DFF* ICG* TAP* FILL* DECAP* TIE*}

proc flavour {inst} {
  set ref [get_property $inst ref_name]
  foreach pattern $::skip {
    if {[string match $pattern $ref]} {
      return {}
    }
  }
  if {[regexp {^(.*_75t_)(R|L|SL)$} $ref -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

proc below {limit} {
  return [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
}

proc summary {label} {
  set fails [llength [below 0]]
  set under [llength [below $::margin]]
  with_output_to_variable worst { report_worst_slack -max -digits 1 }
  with_output_to_variable total { report_tns -max -digits 1 }
  puts "trial $label: [string trim $worst], [string trim $total], $fails endpoints below 0, $under below $::margin"
}

proc swap {paths from to} {
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $inst]} {
        continue
      }
      set kind [flavour $inst]
      if {![llength $kind] || [lsearch $from [lindex $kind 1]] < 0} {
        continue
      }
      set name [get_full_name $inst]
      set cell [get_lib_cells -quiet */[lindex $kind 0]$to]
      if {![llength $cell]} {
        continue
      }
      replace_cell $inst $cell
      dict set ::swapped $name $to
      incr count
    }
  }
  return $count
}

set cells 0
set start {R 0 L 0 SL 0}
foreach inst [get_cells *] {
  set kind [flavour $inst]
  if {[llength $kind]} {
    incr cells
    dict incr start [lindex $kind 1]
  }
}
puts "trial logic cells $cells: $start"

set swapped {}
if {$corner eq "SS" && ![info exists ::env(VT_TRIAL_REPLAY)]} {
  summary start
  foreach {from to} {R L {R L} SL} {
    if {$to eq "SL"} {
      report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format end > ${prefix}_trial_lvt_ends.rpt
      report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} > ${prefix}_trial_lvt.rpt
    }
    for {set round 1} {$round <= 6} {incr round} {
      set count [swap [below $margin] $from $to]
      summary "to $to round $round, $count swapped"
      if {$count == 0} {
        break
      }
    }
  }
  set file [open $swaps w]
  dict for {name vt} $swapped {
    puts $file "$name $vt"
  }
  close $file
} else {
  if {$corner in {TT SS}} {
    report_power -digits 6 > ${prefix}_trial_power_before.rpt
  }
  set file [open $swaps]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      set inst [get_cells [lindex $line 0]]
      set kind [flavour $inst]
      replace_cell $inst [get_lib_cells */[lindex $kind 0][lindex $line 1]]
      dict set swapped [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  if {$corner in {TT SS}} {
    report_power -digits 6 > ${prefix}_trial_power_after.rpt
  }
  set fails [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  with_output_to_variable worst { report_worst_slack -min -digits 1 }
  set near [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10]]
  puts "trial hold after [dict size $swapped] swaps: [string trim $worst], $fails endpoints below 0, $near below 10"
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > ${prefix}_trial_hold.rpt
}
set counts {L 0 SL 0}
dict for {name vt} $swapped {
  dict incr counts $vt
}
puts "trial swapped: $counts of $cells logic cells"
