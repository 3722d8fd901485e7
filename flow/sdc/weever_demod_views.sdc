# CLOCKS
# No driving cell on the clocks, because the timing model would count it into every arc. No derates
# either, because the chip derates the model's arcs again.
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
