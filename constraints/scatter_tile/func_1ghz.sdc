source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test logic in functional state
set_case_analysis 0 [get_ports test_mode]
# scan chains held in capture
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# link and readout ports
# Every port is registered on the far side at the top, so 40% of the period (400 ps) is kept for the
# top's launch, wire and capture, and the tile gets the other 60%.
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan outputs
# A scan output runs to a port of the top through about 140 ps of buffered wire and no register, against the port's
# 500 ps outside, so it keeps 270 ps of the period after the registers' mean arrival.
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
