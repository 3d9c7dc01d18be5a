# Clock latency inside the partition at one corner, which the top's trunks allow for
# The session reads the partition's final database as its timing views were
# written, one corner and no port drivers, so the figure matches their arcs.
set ::env(SDC_FOR_VIEWS) 1
set corners [list $::env(FLOW_CORNER)]
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

extract_wires

set out [open $::env(FLOW_OUT).tcl w]
foreach clock {clk ring_clk} {
    set latency [mean_clock_arrival $clock]
    puts "LATENCY $::env(FLOW_CORNER) $clock [format %.3f $latency] ns"
    puts $out [format "set part_latency(%s,%s) %.4f" $::env(FLOW_CORNER) $clock $latency]
}
close $out
