# Own constraints of a small block, for the boundary constraints' check
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

create_clock -name clk -period [expr {$mode eq "shift" ? 40.0 : 10.0}] [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -late -cell_delay 1.05
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set arrival [at_mean_arrival clk]
set_input_delay {*}$arrival -max 4.0 [get_ports din*]
set_input_delay {*}$arrival -min 0.0 [get_ports din*]
set_output_delay {*}$arrival -max 3.0 [get_ports dout]
set_output_delay {*}$arrival -min 0.0 [get_ports dout]

set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
