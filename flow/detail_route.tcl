# Detailed route
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed $::env(SEED) -verbose 1
check_antennas -report_file $::env(FLOW_OUT).antennas.rpt

report_stage detail_route
write_stage
