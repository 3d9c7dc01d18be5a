create_clock -name clk -period 10.0 [get_ports clk]
set_load 0.020 [all_outputs]
