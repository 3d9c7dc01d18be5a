# Boundary constraints against the block's own, port by port
# tclsh scripts/check_views_sdc.tcl LEF OWN_SDC HANDOFF_SDC MODE SLOW_LATENCY FAST_LATENCY
source [file join [file dirname [info script]] .. flow sdc_record.tcl]

lassign $argv lef own_sdc handoff_sdc mode slow_file fast_file
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL views_sdc: $text"
}

# Ports of the abstract
set ports {}
set channel [open $lef]
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set ports $pin direction ""
        dict set ports $pin use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set ports $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        dict set ports $pin use $use
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[regsub -all {\W} $pin {\\&}]\\s*$" $line]} {
        set pin ""
    }
}
close $channel
set signal_ports [dict keys [dict filter $ports script {name fields} {
    expr {[dict get $fields use] ni {POWER GROUND}}
}]]
if {[llength $signal_ports] == 0} {
    fail "$lef has no signal pins"
    exit 1
}

proc latency_file {path} {
    set found {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 3 && [string is double -strict [lindex $line 2]]} {
            dict set found [lindex $line 0] [lindex $line 1] [lindex $line 2]
        } elseif {[llength $line] != 0} {
            fail "$path: unreadable line '$line'"
        }
    }
    close $channel
    return $found
}
set latency [dict create slow [latency_file $slow_file] fast [latency_file $fast_file]]

# Ports that a query names; clock queries give clock names
proc pattern_ports {pattern} {
    set expression ""
    foreach character [split $pattern ""] {
        switch -- $character {
            * {append expression .*}
            ? {append expression .}
            default {
                append expression [expr {[string is alnum $character] || $character eq "_" ? $character : "\\$character"}]
            }
        }
    }
    return [lsearch -all -inline -regexp $::signal_ports "^${expression}(\\\[\[0-9\]+\\\])?\$"]
}

proc expand {query clock_ports} {
    set arguments [lrange $query 1 end]
    switch -- [lindex $query 0] {
        get_ports {
            set found {}
            foreach pattern [lindex $arguments 0] {
                set matched [pattern_ports $pattern]
                if {![llength $matched]} {
                    fail "get_ports $pattern matches no pin of the abstract"
                }
                lappend found {*}$matched
            }
            return $found
        }
        all_inputs {
            set found {}
            foreach port $::signal_ports {
                if {[dict get $::ports $port direction] in {INPUT INOUT}
                        && !("-no_clocks" in $arguments && $port in $clock_ports)} {
                    lappend found $port
                }
            }
            return $found
        }
        all_outputs {
            return [outputs]
        }
    }
    return {}
}

proc outputs {} {
    set found {}
    foreach port $::signal_ports {
        if {[dict get $::ports $port direction] in {OUTPUT INOUT}} {
            lappend found $port
        }
    }
    return $found
}

# One table of constraints by port and clock from a file's records
proc table {records convert} {
    set table {clocks {} uncertainty {} case {} driver {} load {} delay {} exceptions {} references {}}
    set clock_ports {}
    foreach record $records {
        if {[lindex $record 0] eq "create_clock"} {
            lassign [sdc_positional $record] object
            lappend clock_ports {*}[expand $object {}]
        }
    }
    foreach record $records {
        lassign $record command
        set positional [sdc_positional $record]
        switch -- $command {
            create_clock {
                lassign $positional object
                set name [sdc_option $record -name]
                dict set table clocks $name [list [sdc_option $record -period] [sdc_option $record -waveform] \
                    [lsort [expand $object {}]]]
            }
            set_clock_uncertainty {
                lassign $positional value object
                set clocks [expr {[lindex $object 0] eq "all_clocks" ? [dict keys [dict get $table clocks]] : [lindex $object 1]}]
                foreach side {-setup -hold} {
                    if {[sdc_has_flag $record $side] || !([sdc_has_flag $record -setup] || [sdc_has_flag $record -hold])} {
                        foreach clock $clocks {
                            dict set table uncertainty "$clock $side" $value
                        }
                    }
                }
            }
            set_case_analysis {
                lassign $positional value object
                foreach port [expand $object $clock_ports] {
                    dict set table case $port $value
                }
            }
            set_driving_cell {
                lassign $positional object
                foreach port [expand $object $clock_ports] {
                    dict set table driver $port "[sdc_option $record -lib_cell] [sdc_option $record -pin]"
                }
            }
            set_load {
                lassign $positional value object
                foreach port [expand $object $clock_ports] {
                    dict set table load $port $value
                }
            }
            set_input_delay - set_output_delay {
                lassign $positional value object
                set clock [sdc_option $record -clock]
                set reference [sdc_option $record -reference_pin]
                set sides [lmap side {-max -min} {expr {[sdc_has_flag $record $side] ? $side : [continue]}}]
                if {![llength $sides]} {
                    set sides {-max -min}
                }
                set found [expand $object $clock_ports]
                foreach side $sides {
                    set moved $value
                    if {$reference ne ""} {
                        if {!$convert} {
                            fail "$command on [lindex $object 1] still counts from an inner register"
                        }
                        set corner [expr {$side eq "-max" ? "slow" : "fast"}]
                        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
                        set moved [expr {$value + $sign * [dict get $::latency $corner $::mode $clock]}]
                    }
                    foreach port $found {
                        dict set table delay "$port $command $clock $side" $moved
                    }
                }
            }
            set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_clock_groups - set_disable_timing {
                dict lappend table exceptions $record
                set from [sdc_option $record -from]
                if {[sdc_is_query $from] && [lindex $from 0] eq "get_ports"} {
                    foreach port [expand $from $clock_ports] {
                        dict set table references $port 1
                    }
                }
            }
        }
    }
    dict set table clock_ports $clock_ports
    return $table
}

set own [table [sdc_record $own_sdc $mode] 1]
set handoff [table [sdc_record $handoff_sdc $mode] 0]

# Each kind of constraint, entry by entry
foreach kind {clocks uncertainty case driver load delay} {
    set mine [dict get $own $kind]
    set theirs [dict get $handoff $kind]
    foreach key [lsort -unique [concat [dict keys $mine] [dict keys $theirs]]] {
        if {![dict exists $theirs $key]} {
            fail "$kind '$key' is missing from the boundary constraints"
        } elseif {![dict exists $mine $key]} {
            fail "$kind '$key' is not in the block's own constraints"
        } else {
            set own_value [dict get $mine $key]
            set boundary_value [dict get $theirs $key]
            if {[string is double -strict $own_value] && [string is double -strict $boundary_value]} {
                set same [expr {abs($own_value - $boundary_value) < 0.0006}]
            } else {
                set same [expr {$own_value eq $boundary_value}]
            }
            if {!$same} {
                fail "$kind '$key' is $boundary_value, against $own_value in the block's own constraints"
            }
        }
    }
}

# Every signal port is a clock, held by case analysis, budgeted, or the
# start of one of the block's own exceptions (the asynchronous resets).
set budgeted {}
foreach key [dict keys [dict get $handoff delay]] {
    dict set budgeted [lindex $key 0] 1
}
foreach port $signal_ports {
    if {$port ni [dict get $handoff clock_ports] && ![dict exists $handoff case $port]
            && ![dict exists $budgeted $port] && ![dict exists $own references $port]} {
        fail "port $port has no clock, case analysis or budget"
    }
}

set extra [llength [dict get $handoff exceptions]]
if {$extra} {
    fail "the boundary constraints hold $extra path exceptions"
}

if {[llength $failures]} {
    puts "FAIL views_sdc: $handoff_sdc, [llength $failures] differences from $own_sdc in mode $mode"
    exit 1
}
puts [format "PASS views_sdc: %s agrees with %s in mode %s (%d ports, %d budgets, %d own exceptions left out)" \
    $handoff_sdc $own_sdc $mode [llength $signal_ports] [dict size [dict get $handoff delay]] \
    [llength [dict get $own exceptions]]]
