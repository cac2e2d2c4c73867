source scripts/flat_load.tcl

# reports
set prefix $results/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > ${prefix}_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -format end > ${prefix}_hold_ends.rpt
with_output_to_variable worst(setup) { report_worst_slack -max -digits 1 }
with_output_to_variable total(setup) { report_tns -max -digits 1 }
with_output_to_variable worst(hold) { report_worst_slack -min -digits 1 }
with_output_to_variable total(hold) { report_tns -min -digits 1 }

# verdict
# Each clock of the mode must reach timed setup and hold endpoints, and the endpoint reports must agree
# with the worst slack.
set failed {}
foreach {check side report} {setup max setup_ends hold min hold_ends} {
  if {![regexp "^worst slack $side (\\S+)\\s*$" $worst($check) -> worst_slack]
      || ![regexp "^tns $side (-?\[0-9.\]+)\\s*$" $total($check) -> total_slack]} {
    error "flat $mode $corner: unexpected $check summary: [string trim $worst($check)] / [string trim $total($check)]"
  }
  if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $worst_slack]} {
    error "flat $mode $corner: no $check path is timed (worst slack $worst_slack)"
  }

  set file [open ${prefix}_$report.rpt]
  set lines [split [read $file] \n]
  close $file
  set groups {}
  set least ""
  set violated 0
  foreach line $lines {
    if {[regexp "^${side}_delay/$check group (\\S+)$" $line -> group]} {
      dict set groups $group 0
    } elseif {[regexp {^(\S+) \(\S+\) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint required arrival slack state]} {
      if {![info exists group]} {
        error "flat $mode $corner: endpoint outside a path group in ${prefix}_$report.rpt"
      }
      dict incr groups $group
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
      if {$state eq "VIOLATED"} {
        incr violated
      }
    } elseif {[string trim $line] ne "" && ![regexp {^ +Required +Actual$|^Endpoint +Delay +Delay +Slack$|^-+$} $line]} {
      error "flat $mode $corner: unexpected line in ${prefix}_$report.rpt: $line"
    }
  }
  unset -nocomplain group
  if {$least eq "" || abs($least - $worst_slack) > 0.1} {
    error "flat $mode $corner: the $check endpoints (worst [expr {$least eq "" ? "none" : $least}]) disagree with the worst slack $worst_slack"
  }
  set untimed {}
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $groups $name] || [dict get $groups $name] == 0} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    error "flat $mode $corner: no $check endpoint of [join $untimed { or }]"
  }

  puts "flat $mode $corner $check: worst slack $worst_slack ps, total negative slack $total_slack ps, groups [dict keys $groups]"
  if {$worst_slack < 0 || $violated} {
    lappend failed $check
  }
}
if {[llength $failed]} {
  puts "FAIL flat $mode $corner: [join $failed { and }]"
  exit 1
}
puts "PASS flat $mode $corner"
