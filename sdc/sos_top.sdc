# Siberut-SOS top constraints, modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sos_top.sdc: mode '$mode' is neither func nor shift"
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
# test_mode selects the reset bypass in every reset_sync, the partitions' included.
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

# Sample streams, north edge
set_input_delay {*}$core_arrival -max 5.3 [get_ports {smp*_data* smp*_valid}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {smp*_data* smp*_valid}]
set_output_delay {*}$core_arrival -max 5.3 [get_ports smp*_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports smp*_ready]

# Result stream, south edge
set_input_delay {*}$core_arrival -max 3.9 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_data* res_valid}]
set_output_delay {*}$core_arrival -max 3.9 $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# Settings ring, south edge
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out]

# Scan chains
# Chains 0 to 3 hold clk registers and chain 4 ring_clk registers. The tester shifts at 40 ns with the
# ring's budget. In func the chain ends still drive the scan ports, which then take the result stream's
# budget (chains 0 to 3) and the ring's (chain 4), as their south-edge neighbors do.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_scan_budget [expr {$mode eq "shift" ? 16.0 : 3.9}]
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$ring_arrival -max 16.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_arrival -max 16.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[4]}]

# Resets
# The flow reads one mode after the other in a session, and each read adds to the constraints already
# there. A mode read after the other one therefore first takes off what that one put on the resets.
set crossing_bound 9.708
set reset_budget 16.0
set reset_inputs [get_ports {rst_n ring_rst_n}]
set after_other_mode [expr {[info exists ::reset_mode] && $::reset_mode ne $mode}]
set ::reset_mode $mode
if {$mode eq "func"} {
    if {$after_other_mode} {
        unset_input_delay -clock clk [get_ports rst_n]
        unset_input_delay -clock ring_clk [get_ports ring_rst_n]
        unset_path_exceptions -setup -from [get_ports rst_n] -to [get_clocks ring_clk]
        unset_path_exceptions -setup -from [get_ports ring_rst_n] -to [get_clocks clk]
        unset_path_exceptions -hold -from [get_ports rst_n] -to [get_clocks ring_clk]
        unset_path_exceptions -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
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
    # In shift test_mode hands each reset through every bypass, the partitions' included, straight to
    # the registers. The tester drives it like scan_in, so it takes the same 16 ns, and recovery and
    # removal are checked at every register it reaches. As for scan_in, the partitions take their
    # resets 22 ns after the tester's edge, which leaves the top 6 ns to their pins. Their timing
    # views come from func and do not show this, so the flat timing checks the sum.
    set_input_delay {*}$core_arrival -max $reset_budget [get_ports rst_n]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
    set_input_delay {*}$ring_arrival -max $reset_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]
    # Both resets also clear the freeze handshake, and ring_rst_n the status copies, in the domain
    # that the tester does not time them against. The tester's clocks are asynchronous, so these
    # branches keep the functional bound of one core period after the tester's window, and no hold.
    # The window counts from the clock's edge at its pin, so the branch itself has one period less
    # the clock's insertion delay.
    set_max_delay [expr {$reset_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports rst_n] \
        -to [get_clocks ring_clk]
    set_max_delay [expr {$reset_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ring_rst_n] \
        -to [get_clocks clk]
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
}

# Crossings between clk and ring_clk
# Every clk to ring_clk path is the freeze request toggle into its sync_2ff or a status counter that
# holds still between frames, when the host reads it. We bound them to one functional core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The toggle and the status words have no hold requirement, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Every ring_clk to clk path is the freeze answer toggle into its sync_2ff, the answer's legal bit, or
# a frozen settings word. The legal bit is taken only at the synchronized toggle edge, and the frozen
# words hold still from the freeze until the load pulse that follows the answer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The answer, its legal bit and the frozen words have no hold requirement, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
