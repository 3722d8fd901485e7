# CLOCK
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional mode holds scan shift off and the clock gates under their own enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]

# PARTITION EDGE
# Every port meets a register of the top, so the top takes 5.0 ns of each path and the partition the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.0 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
