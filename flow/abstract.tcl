# Abstract and timing view of the partition for the top, one corner a session
# The view's constraints leave out the port drivers, which the model would
# otherwise count into every arc. With several corners loaded the fast view
# would take the slow corner's clock-to-output, so each corner has its own run.
set ::env(SDC_FOR_VIEWS) 1
set corners [list $::env(FLOW_CORNER)]
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

if {[info exists ::env(FLOW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}

extract_wires
write_timing_model -library_name ${top}_$::env(FLOW_CORNER) $::env(FLOW_LIB)
