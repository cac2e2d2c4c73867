source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# control clock
# The chip divides the core clock by two outside the block and aligns the rising edges at the ports, so
# both clocks are created on their ports and timed together.
create_clock -name ctrl_clk -period 2000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 33 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# between the two clocks
# The 25 ps of skew that the chip allows between the clk and ctrl_clk ports is added to the uncertainty
# of every path between the clocks, in both directions.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -setup 58
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -hold 33
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -setup 58
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -hold 33

# test logic in functional state
set_case_analysis 0 [get_ports test_mode]
# scan chains held in capture
set_case_analysis 0 [get_ports scan_en]

# control clock mux
# With test_mode at 0 the mux passes no edge of clk, but its gates keep a timing arc from clk through
# the term that keeps it free of glitches. core_clk is stopped at the control registers to match.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [all_registers -clock ctrl_clk -clock_pins]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set core_outside [at_mean_arrival core_clk]
set control_outside [at_mean_arrival ctrl_clk]

# observation port
set_input_delay {*}$core_outside -max 400 [get_ports {obs_valid obs_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {obs_valid obs_data*}]
set_output_delay {*}$core_outside -max 400 [get_ports obs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports obs_ready]

# readout port
set_input_delay {*}$core_outside -max 450 [get_ports readout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports readout_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {readout_valid readout_data* readout_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {readout_valid readout_data* readout_last}]

# map pass-through
set_input_delay {*}$core_outside -max 500 [get_ports map_in*]
set_input_delay {*}$core_outside -min 0 [get_ports map_in*]
set_output_delay {*}$core_outside -max 500 [get_ports map_out*]
set_output_delay {*}$core_outside -min 0 [get_ports map_out*]

# test ports
set_input_delay {*}$core_outside -max 500 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# control port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$control_outside -max 1100 $axi_inputs
set_input_delay {*}$control_outside -min 0 $axi_inputs
set_output_delay {*}$control_outside -max 1100 $axi_outputs
set_output_delay {*}$control_outside -min 0 $axi_outputs

# resets
# Both resets are asserted asynchronously and released through synchronizers. Their inputs are bounded by
# one core period from the port, with clock latency left out, and have no hold check.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock ctrl_clk 0 [get_ports ctrl_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
# asynchronous reset inputs, hold not checked
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
