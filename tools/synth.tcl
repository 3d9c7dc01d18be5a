# Synthesis of one level with gatesyn; tools.mk sets the environment
set top     $::env(SYN_TOP)
set out_dir $::env(SYN_OUT)
file mkdir $out_dir

# libraries
foreach lib $::env(SYN_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYN_TECH_LEF)
set_dont_use $::env(SYN_DONT_USE)
set_thread_count $::env(THREADS)

# Each constant output gets its own tie cell, which scan stitching replaces
set_tie_cells -per_port

# registers stay one to one with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set read_options [list -top $top]
foreach dir $::env(SYN_INCLUDE) {
    lappend read_options -include $dir
}
foreach module $::env(SYN_BLACKBOX) {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYN_FILES)

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SYN_SDC_DIR) $::env(SYN_SDC)

# Clock gates are instantiated through the clock_gate wrapper. The enable of a
# gate that is always open folds to a constant, so every gate is held.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort $::env(SYN_EFFORT) -stages $out_dir/stages
report_results
report_estimate -path_count 5
report_cell_usage
write_netlist $out_dir/$top.v

# Cell counts: all instances, without buffers and inverters, and flip-flops
set netlist [open $out_dir/$top.v]
set total 0
set buffers 0
set flops 0
set macros 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\S+\s+\($} $line -> cell]} {
        continue
    }
    incr total
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        incr buffers
    } elseif {[regexp {^sg13g2_s?df} $cell]} {
        incr flops
    } elseif {![string match sg13g2_* $cell]} {
        incr macros
    }
}
close $netlist
set counts [open $out_dir/cell_counts.txt w]
puts $counts "design $top"
puts $counts "cells $total"
puts $counts "cells_without_buffers [expr {$total - $buffers}]"
puts $counts "flops $flops"
puts $counts "macros_and_blocks $macros"
close $counts
puts "cell counts: $total cells, [expr {$total - $buffers}] without buffers and inverters, $flops flops, $macros macros or blocks"
