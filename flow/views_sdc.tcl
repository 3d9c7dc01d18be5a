# Boundary constraints of a level in one mode, from its own constraints
# tclsh flow/views_sdc.tcl LEVEL SDC MODE SLOW_LATENCY FAST_LATENCY COMMIT OUTPUT
source [file join [file dirname [info script]] sdc_record.tcl]

lassign $argv level own_sdc mode slow_file fast_file commit output

# Mean clock arrival at the registers by corner, mode and clock
proc read_latency {path} {
    set found {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 0} {
            continue
        }
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            error "$path: unreadable line '$line'"
        }
        lassign $line line_mode clock value
        dict set found $line_mode $clock $value
    }
    close $channel
    return $found
}
set latency [dict create slow [read_latency $slow_file] fast [read_latency $fast_file]]

proc object_text {argument} {
    return "\[$argument\]"
}

proc command_text {record} {
    set words {}
    foreach argument $record {
        if {[sdc_is_query $argument]} {
            lappend words [object_text $argument]
        } elseif {[string match {* *} $argument]} {
            lappend words "{$argument}"
        } else {
            lappend words $argument
        }
    }
    return [join $words]
}

# A budget that counts from the registers' mean clock arrival is moved to
# the clock pin: later by that arrival for an input, earlier for an output.
# Maximum delays take the slow corner's arrival, minimum delays the fast one's.
proc pin_budgets {record} {
    lassign $record command
    set reference [sdc_option $record -reference_pin]
    set clock [sdc_option $record -clock]
    set sides {}
    foreach side {-max -min} {
        if {[sdc_has_flag $record $side]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    lassign [sdc_positional $record] value object
    set lines {}
    foreach side $sides {
        set shifted $value
        if {$reference ne ""} {
            set corner [expr {$side eq "-max" ? "slow" : "fast"}]
            set arrival [dict get $::latency $corner $::mode $clock]
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            set shifted [format %.3f [expr {$value + $sign * $arrival}]]
        }
        set words [list $command -clock $clock $side $shifted]
        foreach flag {-add_delay -clock_fall -network_latency_included -source_latency_included} {
            if {[sdc_has_flag $record $flag]} {
                lappend words $flag
            }
        }
        lappend lines "[join $words] [object_text $object]"
    }
    return $lines
}

set records [sdc_record $own_sdc $mode]
set groups {clocks {} mode {} environment {} budgets {} left_out {}}
foreach record $records {
    switch -- [lindex $record 0] {
        create_clock - set_clock_uncertainty {
            dict lappend groups clocks [command_text $record]
        }
        set_case_analysis {
            dict lappend groups mode [command_text $record]
        }
        set_driving_cell - set_load - set_input_transition {
            dict lappend groups environment [command_text $record]
        }
        set_input_delay - set_output_delay {
            foreach line [pin_budgets $record] {
                dict lappend groups budgets $line
            }
        }
        default {
            dict lappend groups left_out [command_text $record]
        }
    }
}

set channel [open $output w]
puts $channel "# $level boundary constraints, mode $mode, made from commit $commit"
puts $channel ""
puts $channel "# Clocks"
puts $channel [join [dict get $groups clocks] \n]
puts $channel ""
puts $channel "# Mode"
puts $channel [join [dict get $groups mode] \n]
puts $channel ""
puts $channel "# Drivers and loads the budgets were met with"
puts $channel [join [dict get $groups environment] \n]
puts $channel ""
puts $channel "# Port budgets"
puts $channel "# The block's own budgets count from the mean arrival of each clock at its"
puts $channel "# registers. Here they count from the clock pin, so that arrival is added to"
puts $channel "# input delays and taken off output delays, at the slow corner for maximum"
puts $channel "# delays and at the fast corner for minimum delays:"
foreach clock [dict keys [dict get $latency slow $mode]] {
    puts $channel [format "#   %s %.3f ns (slow), %.3f ns (fast)" $clock \
        [dict get $latency slow $mode $clock] [dict get $latency fast $mode $clock]]
}
puts $channel [join [dict get $groups budgets] \n]
puts $channel ""
puts $channel "# Left out"
puts $channel "# Derating is the chip's own choice. The path exceptions cover paths inside"
puts $channel "# the block, which its own sign-off has met, so the chip has nothing to apply"
puts $channel "# them to."
foreach line [dict get $groups left_out] {
    puts $channel "#   $line"
}
close $channel
