# Siberut-SOS partition constraints, modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sos_part.sdc: mode '$mode' is neither func nor shift"
}

# Clocks
# In shift both clocks come from the tester at 40 ns and stay asynchronous.
set core_period [expr {$mode eq "shift" ? 40.0 : 9.708}]
set ring_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
set test_level [expr {$mode eq "shift" ? 1 : 0}]
# scan_en and test_mode are held by the tester in shift and tied off by the chip in func.
set_case_analysis $test_level [get_ports scan_en]
# test_mode selects the reset bypass in every reset_sync.
set_case_analysis $test_level [get_ports test_mode]

# Drivers and loads
# A timing-view run sets SDC_FOR_VIEWS=1, because the model would otherwise carry the port driver in every arc.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Sample stream, north edge
# The top budget is 5.3 ns at its own pins, which stand right above ours. We add 0.4 ns for the
# top's port buffer and the short stub, and keep 9.708 - 0.3 - 5.7 = 3.7 ns for the path to the port register.
set_input_delay {*}$core_arrival -max 5.7 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {smp_data* smp_valid}]
set_output_delay {*}$core_arrival -max 5.7 [get_ports smp_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports smp_ready]

# Control and records, south edge
# The top's sequencer is placed in the band near its loads, up to 5 mm of corridor from the farthest
# partition. Repeated wire at about 0.3 ns/mm, clock-to-output and setup come to roughly 3 ns, so we hand
# the top 6.0 ns and keep 3.4 ns here.
set control_inputs [get_ports {ctl_arm ctl_load ctl_win_start ctl_win_index* lag_ready}]
set control_outputs [get_ports {ctl_captured ctl_win_done lag_data* lag_valid}]
set_input_delay {*}$core_arrival -max 6.0 $control_inputs
set_input_delay {*}$core_arrival -min 0.0 $control_inputs
set_output_delay {*}$core_arrival -max 6.0 $control_outputs
set_output_delay {*}$core_arrival -min 0.0 $control_outputs

# Neighbor bus, west and east edges
# nbr_out of one partition is captured by nbr_in of its western neighbor across a 40 to 60 um channel.
# The two budgets must cover the period less uncertainty, plus channel wire and the skew between the
# two partitions' trees (see the hold margin below): 5.0 + 5.0 = 10.0 against 9.408 + 0.05 + 0.25.
set_output_delay {*}$core_arrival -max 5.0 [get_ports nbr_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports nbr_out*]
set_input_delay {*}$core_arrival -max 5.0 [get_ports nbr_in*]
# Hold margin on nbr_in. The launching register is on the neighbor's tree and the channel adds almost
# no delay, so 5% derate on about 1.4 ns of tree on each side plus 0.1 ns of trunk mismatch can make
# the data change up to 0.25 ns before our mean clock. We take 0.3 ns.
set_input_delay {*}$core_arrival -min -0.3 [get_ports nbr_in*]

# Settings ring, south edge
# The top budget is 16 ns of 40. ring_shift and ring_update reach us straight from the top's pins
# through up to 6 mm of corridor, so we hand the top 22 ns and keep 17.7 ns. From one partition's
# ring_out to the next one's ring_in this gives 22 + 22 = 44 ns against 39.7 ns and the corridor.
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_freeze}]
set_input_delay {*}$ring_arrival -max 22.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_shift ring_update ring_freeze}]
# Hold margin on ring_in. It comes from the last shift stage of the previous segment on another
# ring_clk tree, and the top does not match ring_clk trunks as it does for clk.
set_input_delay {*}$ring_arrival -min -0.5 [get_ports ring_in]
set_output_delay {*}$ring_arrival -max 22.0 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out]

# Scan chains
# Chains 0 to 3 hold clk registers and chain 4 ring_clk registers. In func the chain ends still drive
# the scan ports, which take the budget of the south-edge ports of their clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
if {$mode eq "shift"} {
    set core_scan_budget 22.0
    # Hold margin on scan_in. Shift paths join flops on different partition trees with no logic between them.
    set scan_hold -0.5
} else {
    set core_scan_budget 6.0
    set scan_hold 0.0
}
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min $scan_hold $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$ring_arrival -max 22.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_arrival -min $scan_hold [get_ports {scan_in[4]}]
set_output_delay {*}$ring_arrival -max 22.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[4]}]

# Resets
# The flow reads one mode after the other in a session, and each read adds to the constraints already
# there. A mode read after the other one therefore first takes off what that one put on the resets.
set crossing_bound 9.708
set reset_inputs [get_ports {rst_n ring_rst_n}]
set after_other_mode [expr {[info exists ::reset_mode] && $::reset_mode ne $mode}]
set ::reset_mode $mode
if {$mode eq "func"} {
    if {$after_other_mode} {
        unset_input_delay -clock clk [get_ports rst_n]
        unset_input_delay -clock ring_clk [get_ports ring_rst_n]
    }
    # rst_n and ring_rst_n assert asynchronously and are released by the reset_sync of their domain,
    # so we bound their delay to one functional core period and leave removal to the synchronizers.
    set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
} else {
    if {$after_other_mode} {
        unset_path_exceptions -setup -from $reset_inputs
        unset_path_exceptions -hold -from $reset_inputs
    }
    # In shift test_mode hands each reset through the bypass straight to the registers, so it is a
    # tester input like scan_in and takes its 22 ns, the top's 16 ns and 6 ns of corridor. Recovery
    # and removal are checked at every register it reaches.
    set_input_delay {*}$core_arrival -max 22.0 [get_ports rst_n]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
    set_input_delay {*}$ring_arrival -max 22.0 [get_ports ring_rst_n]
    set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]
}

# Crossings between clk and ring_clk
# Every ring_clk to clk path ends at a core settings register. Its source, the frozen register, was
# written by ring_freeze and holds still until ctl_load, which the top sends only after the freeze
# answer has passed its synchronizer. We bound the delay to one functional core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same frozen words have no hold requirement, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
