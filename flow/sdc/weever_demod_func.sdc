# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# The flow leaves these free, so that repair buffers the scan enable and sees the shift paths.
if {![info exists ::flow_test_controls_free]} {
  # Functional mode holds scan shift off and the clock gates and reset bypasses in their functional state.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# WEST EDGE
set_input_delay {*}$core -max 3.4 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core -max 4.25 [get_ports {rec_in_data* rec_in_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {rec_in_data* rec_in_valid}]
set_input_delay {*}$core -max 4.25 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en test_mode}]

# EAST EDGE
set_output_delay {*}$core -max 3.8 [get_ports {soft_data* soft_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {soft_data* soft_valid}]
set_output_delay {*}$core -max 4.25 [get_ports {rec_out_data* rec_out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_out_data* rec_out_valid}]
set_output_delay {*}$core -max 4.25 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# RESETS
# Both reset pins are asynchronous and meet only their synchronizers, so they get a bound and no hold check.
set_max_delay 8.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The register handshake crosses through toggle synchronizers, with held address, data and read data.
# Its paths get one core period as a bound, and no hold check, because clk and pclk are asynchronous.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
