set ::clock_tree_built 1
set stage_input $::env(CHECK_DB)
source $::env(FLOW_DIR)/corners.tcl
read_spef [file rootname $::env(CHECK_DB)].spef
set counter [get_cells {u_obs_input.obs_count\[*}]
puts "counter cells: [llength $counter]"
set d_pins [get_pins -of_objects $counter -filter "direction == input && name == D"]
foreach scene {func_slow func_fast} {
  set kind [expr {$scene eq "func_slow" ? "max" : "min"}]
  puts "== $scene $kind: counter to counter"
  report_checks -scenes $scene -path_delay $kind -from $counter -to $d_pins -format end -group_path_count 5
  puts "== $scene $kind: obs_valid to counter"
  report_checks -scenes $scene -path_delay $kind -from [get_ports obs_valid] -to $d_pins -format end -group_path_count 3
  puts "== $scene $kind: any to counter"
  report_checks -scenes $scene -path_delay $kind -to $d_pins -format end -group_path_count 40 -endpoint_path_count 1
  puts "== $scene $kind: AXI read address to rdata"
  report_checks -scenes $scene -path_delay $kind -from [get_ports axi_araddr*] -to [get_pins -of_objects [get_cells {u_control_regs.axi_rdata\[*}] -filter "name == D"] -format end -group_path_count 3
}
