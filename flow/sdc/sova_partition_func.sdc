# CLOCK
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# The flow leaves these free, so that repair buffers the scan enable and sees the shift paths.
if {![info exists ::flow_test_controls_free]} {
  # Functional mode holds scan shift off and the clock gates under their own enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Every port meets a register of the top. The top takes 5.0 ns of each path, and 4.0 ns of the reset so
# that the partition's reset tree keeps about 4 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SAMPLE BUS
set_input_delay {*}$outside -max 5.0 [get_ports {smp_bus_data* smp_bus_valid window_start}]
set_input_delay {*}$outside -min 0.1 [get_ports {smp_bus_data* smp_bus_valid window_start}]

# CONFIGURATION
set_input_delay {*}$outside -max 5.0 [get_ports {cfg_wr cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0.1 [get_ports {cfg_wr cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 5.0 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_rdata*]

# SOFT BITS
set_output_delay {*}$outside -max 5.0 [get_ports {soft_bit* soft_valid soft_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {soft_bit* soft_valid soft_last}]

# RESET
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 5.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
