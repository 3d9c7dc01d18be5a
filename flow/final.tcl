# Fill cells and the final database, DEF and netlist
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_stage final

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage

extract_wires
report_timing_summary final none
read_constraints shift
puts [format "TIMING final mode shift hold_ns %.3f" [sta::worst_slack -min]]
