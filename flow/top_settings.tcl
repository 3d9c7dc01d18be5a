# Top sos_top
set top sos_top
set block_masters {RM_IHPSG13_1P_256x64_c2_bm_bist sos_part}
set ocv_derate 0.05

# floorplan
# Outline at the freeze, 2.8 to 1
set die_size {6785.76 2419.20}
set least_gap 40.0
set most_gap 60.0
set margin_x 7.68
set margin_y 7.56
# one row less at the north edge, where the port row abuts the partitions
set margin_north 3.78
# half a rail and the wide-metal Metal1 spacing (0.6 um) to the partitions'
# obstruction, on the track pitch
set port_row_gap 0.84
# The band is as tall as 2.8 to 1 allows (366 um), because at 303 um the
# nets that cross above the two SRAMs outnumbered the horizontal tracks there.
set max_band_utilization 0.27
set port_buffer sg13g2_buf_4
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_gap 20.16
set macro_halo {10.0 3.78}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set reset_synchronizers {u_sync_rst_core rst_n u_sync_rst_ring ring_rst_n}
set fence_offset 20.0
set fence_height 20.0
set fence_density 0.15
# Spare islands within 150 um of every row site, and clear of the reset
# synchronizers' small fences
set spare_reach 150.0
set spare_keep_out_regions {u_sync_rst_*}
set spare_macro_clearance 20.0

# power grid
set rail_width 0.44
set strap_pitch 60.0
set strap_width 4.0
set band_sram_strap_width 4.0
set band_sram_strap_spacing 4.0
set band_sram_strap_pitch 30.0
set band_sram_strap_offset 10.0
set feed_taps 5
set feed_spine_height 12.0
set feed_spine_gap 20.0
set feed_strap_clearance 3.0
set feed_tap_width 20.0
set feed_north {VDD VSS VDD VSS VDD}
set feed_south {VSS VDD VSS VDD VSS}

# placement
# Nominal estimates per um of signal wire (kOhm, pF) and the factor on the
# layers' capacitance at global routing, fitted to sign-off's extraction of
# the routed level on nets of 50 fF and more
set signal_wire_rc {1.37e-3 2.10e-4}
set layer_capacitance_scale 1.25
# Slew and load in hand (percent) at the first repair, so that nets of a few
# hundred fF on the smallest drivers are sized or buffered at placement
set place_slew_margin 20
set place_cap_margin 30
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3 TopMetal1 0.3}
set place_density 0.70
# Registers that global placement must leave in the band
set band_registers {u_seq.valid_q*}
set pin_register_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
set setup_margin 0.0
set reset_tree_synchronizers {u_sync_rst_core u_sync_rst_ring u_sync_rst_segment u_sync_rst_status u_sync_rst_freeze_core u_sync_rst_freeze_ring}
set reset_tree_ports {rst_n ring_rst_n}
set reset_tree_buffer sg13g2_buf_4
set reset_tree_fanout 8
set reset_tree_span 600.0

# scan
set scan_chains {clk 4 ring_clk 1}
set scan_stripe_height 30.0

# clock tree
set trunk_buffer sg13g2_buf_8
set trunk_spacing 600.0
set trunk_layers Metal3-Metal5
# twice-wide Metal5 as extracted on the routed top, per um
set trunk_wire_resistance 2.6e-4
set trunk_wire_capacitance 1.3e-4
set trunk_width_factor 2
set trunk_spacing_factor 1
set corridor_depth 8.0
set lane_pitch 7.56
set root_offset 20.0
set tree_cluster_size 8
set tree_max_skew 0.10
set balance_buffer sg13g2_buf_2
set balance_pitch 12.0
set balance_tolerance 0.04
set balance_rounds 80
set hold_margin 0.10
# Flat, the shift reference register sits 0.12 ns earlier than at the top
# alone; 0.17 ns covers that and the clock's own 0.05 ns
set reset_sync_hold_uncertainty 0.17
set reset_sync_clock_pins {u_sync_rst_core.*/CLK u_sync_rst_ring.*/CLK}
# Flat, the result stream's minimum output delay counts from a partition
# register whose clock arrives 0.20 ns after the top's result registers
# (release 1.1); 0.15 ns on top of hold_margin covers it
set output_hold_margin 0.15
# Delay cell ahead of a hold end that the repair leaves, up to three in series
set hold_mend_cell sg13g2_dlygate4sd3_1
set hold_mend_rounds 3
# Reset ports whose chains ahead of the reset trees the ECO keeps free of hold buffers
set reset_ports {rst_n ring_rst_n}

# antenna diodes at the partitions
set antenna_diode sg13g2_antennanp
set diode_least_span 20.0
set diode_reach 30.0

# routing
set route_layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 10

# ECO on sign-off's parasitics
set eco_setup_margin 0.1
set eco_slew_margin 15
set eco_cap_margin 15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
