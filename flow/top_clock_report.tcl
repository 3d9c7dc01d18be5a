# Clock insertion of the top's branches at both corners, on a stage's database
# A partition's branch is its clock pin plus the partition's own latency, a
# branch of the top's registers is their mean arrival. Wires come from the
# placement, the global routes or an extraction (FLOW_PARASITICS).
set corners {slow fast}
source flow/load.tcl
foreach corner $corners {
    source $::env(PART_LATENCY_[string toupper $corner])
}
set ::clock_tree_built 1
read_constraints

switch $::env(FLOW_PARASITICS) {
    extract {
        set_extraction_rules_file $platform/rcx_patterns.rules
        extract_parasitics -for_timing
    }
    default {
        estimate_parasitics -$::env(FLOW_PARASITICS)
    }
}

proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no rising $clock arrival at [get_full_name $pin]"
}

# Register clock pins behind a net, through buffers and inverters
proc registers_behind {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_s?df} $master]} {
                lappend sinks [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $sinks
}

set branches {}
foreach part [instances_of sos_part] {
    regexp {u_part([0-3])} [$part getName] -> index
    lappend branches [list clk part$index part [get_pins u_part$index/clk]]
    lappend branches [list ring_clk ring_part$index part [get_pins u_part$index/ring_clk]]
}
foreach gate [instances_of sg13g2_slgcp_1] {
    if {[string match u_gate_band* [$gate getName]]} {
        lappend branches [list clk band registers [registers_behind [[$gate findITerm GCLK] getNet]]]
    }
}
lappend branches [list clk free registers [registers_behind [[$block findBTerm clk] getNet]]]
lappend branches [list ring_clk ring_free registers [registers_behind [[$block findBTerm ring_clk] getNet]]]

foreach clock {clk ring_clk} {
    foreach corner $corners {
        set arrivals {}
        foreach branch $branches {
            lassign $branch branch_clock name kind pins
            if {$branch_clock ne $clock} {
                continue
            }
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [arrival $pin $corner $clock]}]
            }
            set time [expr {$sum / [llength $pins]}]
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
