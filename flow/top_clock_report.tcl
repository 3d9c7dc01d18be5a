# Clock insertion of the top's branches at both corners, on a stage's database
# A partition's branch is its clock pin plus the partition's own latency, a
# branch of the top's registers is their mean arrival. Wires come from the
# placement, the global routes or an extraction (FLOW_PARASITICS).
set corners {slow fast}
source flow/load.tcl
source flow/clock_procs.tcl
foreach corner $corners {
    source $::env(PART_LATENCY_[string toupper $corner])
}
set ::clock_tree_built 1
read_constraints

switch $::env(FLOW_PARASITICS) {
    extract {
        extract_wires
    }
    default {
        estimate_parasitics -$::env(FLOW_PARASITICS)
    }
}

set branches {}
foreach part [instances_of sos_part] {
    regexp {u_part([0-3])} [$part getName] -> index
    lappend branches [list clk part$index part [get_pins u_part$index/clk]]
    lappend branches [list ring_clk ring_part$index part [get_pins u_part$index/ring_clk]]
}
foreach gate [instances_of sg13g2_slgcp_1] {
    if {[string match u_gate_band* [$gate getName]]} {
        lappend branches [list clk band registers [clock_sinks [[$gate findITerm GCLK] getNet] registers]]
    }
}
lappend branches [list clk free registers [clock_sinks [[$block findBTerm clk] getNet] registers]]
lappend branches [list ring_clk ring_free registers [clock_sinks [[$block findBTerm ring_clk] getNet] registers]]

foreach clock {clk ring_clk} {
    foreach corner $corners {
        set arrivals {}
        foreach branch $branches {
            lassign $branch branch_clock name kind pins
            if {$branch_clock ne $clock} {
                continue
            }
            set time [mean_arrival $pins $corner $clock]
            if {$kind eq "part"} {
                set time [expr {$time + $part_latency($corner,$clock)}]
            }
            dict set arrivals $name $time
            puts [format "CLOCK %s %s %s: %.3f ns over %d pins" $clock $corner $name $time [llength $pins]]
        }
        set sorted [lsort -real [dict values $arrivals]]
        puts [format "CLOCK %s %s: insertion %.3f to %.3f ns, skew %.3f ns" $clock $corner \
            [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        if {$clock eq "clk"} {
            set neighbours {}
            foreach index {0 1 2} {
                lappend neighbours [format "%.3f" [expr {[dict get $arrivals part[expr {$index + 1}]] - [dict get $arrivals part$index]}]]
            }
            puts "CLOCK clk $corner: next partition later by [join $neighbours {, }] ns"
        }
    }
}
