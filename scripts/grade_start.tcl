# Timing of one level's signed-off layout under another set of constraints, one mode at one corner in a
# session of its own: the 1.0 GHz grade's starting point on the released layouts (doc/plan.rst, 1.0 GHz
# grade). The level is timed on the netlist and the parasitics of its sign-off run, with its partitions, if
# any, as the Liberty views of their released layouts.
#
# START_RUN      the level's sign-off run folder (layout/final.v, parasitics/CORNER.spef, report.json)
# START_TOP      the level's top module
# START_MODE     func or shift
# START_CORNER   SS or FF
# START_SDC      the constraints to time against
# START_LIBS     the corner's Liberty files, partitions' views included
# START_RESULTS  the folder for the reports
set run $::env(START_RUN)
set top $::env(START_TOP)
set mode $::env(START_MODE)
set corner $::env(START_CORNER)
set results $::env(START_RESULTS)
set prefix $results/${top}_${mode}_$corner
set_thread_count $::env(THREADS)
file mkdir $results

set file [open $run/report.json]
set report [read $file]
close $file
if {![regexp {"verdict":\s*"PASS"} $report]} {
  error "start $top $mode $corner: $run is not a passed sign-off run"
}
foreach lib $::env(START_LIBS) {
  read_liberty $lib
}
read_verilog $run/layout/final.v
if {![link_design $top]} {
  error "start $top $mode $corner: $top does not link"
}
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(START_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > ${prefix}_hold.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end > ${prefix}_hold_ends.rpt

# summary: worst and total negative slack and the failing endpoints of each check
foreach {check side} {setup max hold min} {
  with_output_to_variable worst { report_worst_slack -$side -digits 1 }
  with_output_to_variable total { report_tns -$side -digits 1 }
  if {![regexp "worst slack $side (\\S+)" $worst -> worst_slack] || ![regexp "tns $side (\\S+)" $total -> total_slack]} {
    error "start $top $mode $corner: unexpected $check summary: $worst / $total"
  }
  set file [open ${prefix}_${check}_ends.rpt]
  set failing 0
  set timed 0
  foreach line [split [read $file] \n] {
    if {[regexp {\((MET|VIOLATED)\)$} $line -> state]} {
      incr timed
      if {$state eq "VIOLATED"} {
        incr failing
      }
    }
  }
  close $file
  if {$timed == 0} {
    error "start $top $mode $corner: no $check endpoint is timed"
  }
  puts "start $top $mode $corner $check: worst $worst_slack ps, total $total_slack ps, $failing of $timed endpoints failing"
}
