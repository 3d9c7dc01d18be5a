# Timing ECO on the routed top
# The ECO repairs on sign-off's own parasitics of the detail-routed layout,
# and only the new and changed cells are placed and routed again.
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $repair_dont_use

foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}
report_timing_summary eco_before none

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
read_constraints shift
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_size_down -skip_buffer_removal
read_constraints
repair_routed_hold
detailed_placement
global_route -end_incremental
route_in_detail $::env(FLOW_OUT).drc.rpt
check_antennas -report_file $::env(FLOW_OUT).antennas.rpt

report_stage eco
extract_wires
report_timing_summary eco none
write_stage
