# Repair and detailed placement
source flow/load.tcl
read_constraints

set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use

# scan_en and the new chain nets get their buffers here
estimate_parasitics -placement
open_regions
repair_design
repair_timing -setup -setup_margin $setup_margin
close_regions

detailed_placement
improve_placement
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_stage detail_place
report_timing_summary detail_place
write_stage
