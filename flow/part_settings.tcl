# Partition sos_part
set top sos_part
set block_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist}
set ocv_derate 0.05

# floorplan
# Outline at the freeze, 1.25 times as tall as wide and sized at the starting utilization
set start_utilization 0.52
set die_size {1629.60 2037.00}
set core_size {1584.96 1984.50}
set max_start_utilization 0.53
set partition_gap 50.4
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set channel_height 90.72
set pair_gap 22.68
set macro_halo {10.0 3.78}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set clock_pin_width 0.8
set clock_pin_length 2.0
# Spare islands within 150 um of every row site
set spare_reach 150.0
set spare_keep_out_regions {}
set spare_macro_clearance 20.0

# power grid
set rail_width 0.44
set core_strap_width 4.0
set core_strap_pitch 60.0
set sram_strap_width 4.0
set sram_strap_spacing 4.0
set sram_strap_pitch 42.0
set sram_strap_offset 12.0
set sram_vdd_band 38.825

# placement
# Nominal estimates per um of signal wire (kOhm, pF) and the factor on the
# layers' capacitance at global routing, fitted to sign-off's extraction of
# the routed level on nets of 50 fF and more
set signal_wire_rc {1.18e-3 1.54e-4}
set layer_capacitance_scale 1.09
# Slew and load in hand (percent) at the first repair, so that nets of a few
# hundred fF on the smallest drivers are sized or buffered at placement
set place_slew_margin 20
set place_cap_margin 30
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3}
set place_density 0.62
set port_buffer_cell sg13g2_buf_4
set pin_register_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist}
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
set setup_margin 0.0
set reset_tree_synchronizers {u_core_reset u_ring_reset}
set reset_tree_ports {}
set reset_tree_buffer sg13g2_buf_4
set reset_tree_fanout 8
set reset_tree_span 600.0

# clock tree
set trunk_buffer sg13g2_buf_8
set trunk_fanout 4
set trunk_layers Metal3-Metal5
set trunk_width_factor 2
# A trunk buffer that would stand over the SRAM column stands this far east of its halo
set trunk_column_clearance 10.0
set trunk_hold_reach 40.0
set tree_cluster_size 8
set tree_max_skew 0.10
set balance_buffer sg13g2_buf_2
set balance_tolerance 0.05
set hold_margin 0.10

# routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_chains {clk 4 ring_clk 1}
set scan_stripe_height 60.0
