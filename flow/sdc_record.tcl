# Constraints as a list of commands, read without a design
# A query such as [get_ports {smp*_data*}] stays as the list {get_ports
# {smp*_data*}}, and at_mean_arrival gives {-clock NAME -reference_pin {mean
# NAME}}, so a reader can tell budgets that count from the registers' mean
# clock arrival from those that count from the clock pin.

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_load set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_input_transition
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}

proc sdc_record {file mode} {
    set ::sdc_records {}
    set child [interp create]
    foreach command $::sdc_commands {
        interp alias $child $command {} sdc_keep $command
    }
    foreach query $::sdc_queries {
        interp alias $child $query {} list $query
    }
    interp alias $child at_mean_arrival {} sdc_mean_arrival
    $child eval {rename source tcl_source}
    interp alias $child source {} sdc_source

    # The mode comes from the environment, as in every other session, and
    # the port drivers stay in.
    set saved {}
    foreach name {SIGNOFF_MODE SDC_FOR_VIEWS} {
        if {[info exists ::env($name)]} {
            dict set saved $name $::env($name)
        }
    }
    set ::env(SIGNOFF_MODE) $mode
    unset -nocomplain ::env(SDC_FOR_VIEWS)
    set channel [open $file]
    set text [read $channel]
    close $channel
    set failed [catch {$child eval $text} message]
    unset -nocomplain ::env(SIGNOFF_MODE)
    dict for {name value} $saved {
        set ::env($name) $value
    }
    interp delete $child
    if {$failed} {
        error "$file in mode $mode: $message"
    }
    return $::sdc_records
}

proc sdc_keep {command args} {
    lappend ::sdc_records [list $command {*}$args]
    return ""
}

proc sdc_mean_arrival {clock} {
    return [list -clock $clock -reference_pin [list mean $clock]]
}

# The sign-off command's procedures for port arrivals are the only file that
# constraints may source, and at_mean_arrival stands in for them here.
proc sdc_source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
        error "constraints source $path, which a reader without a design can't follow"
    }
    return ""
}

# An argument that is a query, as opposed to a value or an option
proc sdc_is_query {argument} {
    return [expr {[string is list $argument] && [llength $argument] >= 1
        && [lindex $argument 0] in $::sdc_queries}]
}

# Value of an option in a recorded command, or the default
proc sdc_option {record name {default ""}} {
    set index [lsearch -exact $record $name]
    if {$index < 0} {
        return $default
    }
    return [lindex $record $index+1]
}

proc sdc_has_flag {record name} {
    return [expr {[lsearch -exact $record $name] >= 0}]
}

# Arguments of a recorded command that are neither options nor their values
set sdc_valued_options {
    -clock -reference_pin -name -period -waveform -lib_cell -pin -library -from -to -through -rise_from
    -fall_from -rise_to -fall_to -group -source -master_clock -divide_by -multiply_by -edges -edge_shift
}
proc sdc_positional {record} {
    set found {}
    for {set index 1} {$index < [llength $record]} {incr index} {
        set argument [lindex $record $index]
        if {$argument in $::sdc_valued_options} {
            incr index
        } elseif {![string match -* $argument] || [string is double -strict $argument]} {
            lappend found $argument
        }
    }
    return $found
}
