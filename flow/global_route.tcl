# Global route, repair on the routes and antenna repair
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

global_route -congestion_report_file $::env(FLOW_OUT).congestion_first.rpt
report_timing_summary global_route_first global_routing

# Repair on the routed wires
global_route -start_incremental
open_regions
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
read_constraints shift
repair_timing -hold -hold_margin $hold_margin
puts [format "TIMING %s mode shift hold_ns %.3f" global_route [sta::worst_slack -min]]
read_constraints
close_regions
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion_repair.rpt

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# The incremental routes of the repairs leave edges over their adjusted
# capacity, so the final guides come from a whole route again.
global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt
check_antennas -report_file $::env(FLOW_OUT).antennas.rpt

report_stage global_route
report_timing_summary global_route global_routing
write_stage
