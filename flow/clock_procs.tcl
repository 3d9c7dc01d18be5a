# Clock procedures of the clock tree stages and the clock report

# Locations
proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# A cell's input pin and output net
proc input_pin {inst} {
    return [get_pins -of_objects $inst -filter "direction == input"]
}

proc output_net {inst} {
    return [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
}

# Sinks of a clock net
# The search follows the net through buffers and inverters and stops at
# every other input pin. With kind all it keeps each of them, with cells it
# leaves out the pins of hard blocks (SRAMs and partitions), and with
# registers it keeps flip-flop pins alone.
proc clock_sinks {net {kind all}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} {
                        lappend nets [$output getNet]
                    }
                }
                continue
            }
            switch $kind {
                all {
                    set keep 1
                }
                cells {
                    set keep [expr {![$master isBlock]}]
                }
                registers {
                    set keep [regexp {^sg13g2_s?df} [$master getName]]
                }
                default {
                    error "clock_sinks: unknown kind $kind"
                }
            }
            if {$keep} {
                lappend sinks [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $sinks
}

# Clock arrival at a pin, midway between early and late, at one corner
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no rising $clock arrival at [get_full_name $pin]"
}

proc mean_arrival {pins corner clock} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner $clock]}]
    }
    return [expr {$sum / [llength $pins]}]
}
