# Boundary constraints of checks_views_block with three faults: the din budget still counts
# from the registers, scan_en has no case analysis, and the reset's hold exception is kept.
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set_input_delay -clock clk -max 4.000 [get_ports din*]
set_input_delay -clock clk -min 0.700 [get_ports din*]
set_output_delay -clock clk -max 1.500 [get_ports dout]
set_output_delay -clock clk -min -0.700 [get_ports dout]

set_false_path -hold -from [get_ports rst_n]
