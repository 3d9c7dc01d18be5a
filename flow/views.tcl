# Hand-off views of a final database at one corner
# Each corner has a session of its own, because with several corners loaded
# the fast model takes the slow corner's clock-to-output. The constraints
# leave out the port drivers, which the model would count into every arc.
set ::env(SDC_FOR_VIEWS) 1
set corners [list $::env(FLOW_CORNER)]
source flow/load.tcl
set ::clock_tree_built 1
read_constraints
read_spef $::env(VIEW_PARASITICS)

# Abstract and netlists
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    write_verilog $::env(VIEW_NETLIST)
    write_verilog -include_pwr_gnd $::env(VIEW_SUPPLY_NETLIST)
}

write_timing_model -library_name ${top}_$::env(FLOW_CORNER) $::env(VIEW_LIB)

# Mean clock arrival at the registers, for the boundary constraints
set file [open $::env(VIEW_LATENCY) w]
foreach mode {func shift} {
    read_constraints $mode
    foreach clock {clk ring_clk} {
        puts $file [format "%s %s %.4f" $mode $clock [mean_clock_arrival $clock]]
    }
}
close $file
