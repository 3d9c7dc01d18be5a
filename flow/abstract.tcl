# Abstract and slow-corner timing view of the partition for the top
# The view's constraints leave out the port drivers, which the model would
# otherwise count into every arc.
set ::env(SDC_FOR_VIEWS) 1
source flow/load.tcl
read_constraints
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT).lef
write_timing_model -library_name ${top}_slow $::env(FLOW_OUT).lib
