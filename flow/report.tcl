# timing by scene
# Summaries and the worst paths of each mode at each corner, on the parasitics that the stage has set.
set summary {}
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $results/setup_$name.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $results/hold_$name.rpt
  with_output_to_variable checks { report_check_types -scenes $scene -max_delay -min_delay }
  append summary "$name\n$checks\n"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/limits.rpt
report_design_area > $results/area.rpt
append summary [exec cat $results/area.rpt]
puts $summary
set file [open $results/summary.rpt w]
puts $file $summary
close $file
