# Setup and hold on extracted wires, both corners and both modes, before or after an ECO
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints
extract_wires

# Pins that the change file moves, which exist before the ECO too. Paths are taken through
# them, since a moved pin need not end a path.
set pins {}
if {[info exists ::env(ECO_CHANGE)]} {
    set change_file [open $::env(ECO_CHANGE)]
    while {[gets $change_file line] >= 0} {
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        if {[lindex $words 0] eq "connect"} {
            lappend pins [lindex $words 1]
        }
    }
    close $change_file
}

set missed 0
foreach mode {func shift} {
    read_constraints $mode
    foreach corner $corners {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts [format "TIMING eco mode %s corner %s setup_ns %.3f hold_ns %.3f" $mode $corner $setup $hold]
        if {$setup < 0.0 || $hold < 0.0} {
            incr missed
        }
        foreach name $pins {
            set pin [get_pins $name]
            if {[llength $pin] != 1} {
                error "ECO timing: no pin $name"
            }
            set slacks {}
            foreach delay {max min} {
                set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner]
                if {[llength $ends] == 0} {
                    lappend slacks untimed
                } else {
                    lappend slacks [format %.3f [get_property [lindex $ends 0] slack]]
                }
            }
            puts "TIMING eco pin $name mode $mode corner $corner setup_ns [lindex $slacks 0] hold_ns [lindex $slacks 1]"
        }
    }
}
read_constraints
report_checks -path_delay max -group_path_count 1 -digits 3
if {$missed > 0} {
    error "ECO timing: negative slack in $missed of 4 mode and corner pairs"
}
