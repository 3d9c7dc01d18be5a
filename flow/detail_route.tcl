# Detailed route, with hold repaired on the extracted wires
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $repair_dont_use

route_in_detail $::env(FLOW_OUT).drc_first.rpt

# Hold on extracted wires
# The long wires from the scan_in pins to the chain heads came out up to
# 0.15 ns worse for hold once extracted than the global routes had them, so
# the routed design is extracted and hold repaired again in both modes. The
# new cells are placed and routed without moving the others.
extract_wires
global_route -start_incremental
puts [format "TIMING %s mode shift hold_ns %.3f" detail_route [repair_routed_hold]]
detailed_placement
global_route -end_incremental
route_in_detail $::env(FLOW_OUT).drc.rpt
check_antennas -report_file $::env(FLOW_OUT).antennas.rpt

report_stage detail_route
report_timing_summary detail_route none
write_stage
