# The top's constraints with the clock of u_part0 arriving 1 ns late
source sdc/sos_top.sdc
set_clock_latency 1.0 [get_pins u_part0/clk]
