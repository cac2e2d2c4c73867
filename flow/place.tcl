source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/pdn/pdn.odb
source $::env(FLOW_DIR)/rc.tcl
set results $::env(RESULTS)/place

# constraints
# Every warning while the constraints are read, such as a name that matches nothing, fails the stage.
log_begin $results/constraints.log
read_sdc $::env(SDC_FUNC)
log_end
set log [open $results/constraints.log]
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [read $log]]
close $log
if {[llength $messages]} {
  error "constraints: [join $messages "\n"]"
}
set_dont_use $::env(DONT_USE_CELLS)

# global placement
global_placement -timing_driven -density $place_density
if {$spares} {
  source $::env(FLOW_DIR)/spares.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl

# repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_DIR)/checks.tcl

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $results/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $results/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $results/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/limits.rpt
report_design_area > $results/area.rpt
with_output_to_variable summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}
puts $summary
set file [open $results/summary.rpt w]
puts $file $summary
close $file

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
