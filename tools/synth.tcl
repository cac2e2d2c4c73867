set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# libraries
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
read_lef {*}$env(SYNTH_LEFS)
set_thread_count $env(SYNTH_THREADS)

# registers stay as written
# The scan swap after the floorplan replaces DFFHQN by SDFH pin for pin, so every register keeps its
# polarity and name, and equal or constant ones are not merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/netlist.v
