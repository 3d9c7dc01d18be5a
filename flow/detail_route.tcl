# Detailed route, with hold repaired on the extracted wires
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $repair_dont_use
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $::env(SEED)]

detailed_route -output_drc $::env(FLOW_OUT).drc_first.rpt {*}$route_options

# Hold on extracted wires
# The long wires from the scan_in pins to the chain heads came out up to
# 0.15 ns worse for hold once extracted than the global routes had them, so
# the routed design is extracted and hold repaired again in both modes. The
# new cells are placed and routed without moving the others.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
read_constraints shift
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
puts [format "TIMING %s mode shift hold_ns %.3f" detail_route [sta::worst_slack -min]]
read_constraints
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt {*}$route_options
check_antennas -report_file $::env(FLOW_OUT).antennas.rpt

report_stage detail_route
report_timing_summary detail_route none
write_stage
