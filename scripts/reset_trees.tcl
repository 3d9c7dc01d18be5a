# Reset trees of a routed level at the slow corner: insertion delay to the reset pins and worst slew
set synchronizers $::env(RESET_SYNCS)
set ports [expr {[info exists ::env(RESET_PORTS)] ? $::env(RESET_PORTS) : ""}]

foreach path [concat $::env(RESET_LEF) $::env(RESET_LIB) [list $::env(RESET_DEF) $::env(RESET_SPEF) $::env(RESET_SDC)]] {
    if {![file readable $path]} {
        puts "FAIL reset_trees: cannot read $path"
        exit 1
    }
}

# Slew limit
# Every pin of the kit's cells takes the library's default limit unless it names its own.
set file [open [lindex $::env(RESET_LIB) 0]]
set limits [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} [read $file]]
close $file
if {[llength $limits] == 0} {
    puts "FAIL reset_trees: no max_transition in [lindex $::env(RESET_LIB) 0]"
    exit 1
}
set slew_limit [tcl::mathfunc::min {*}[lmap {match value} $limits {set value}]]

foreach lef $::env(RESET_LEF) {
    read_lef $lef
}
foreach lib $::env(RESET_LIB) {
    read_liberty $lib
}
read_def $::env(RESET_DEF)
set block [ord::get_db_block]
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(RESET_SDC)
report_tns -digits 3

# Drivers whose nets lack some or all of their parasitics, one a line with one leading space
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set said [sta::redirect_string_end]
set bare_drivers {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $said] {
    dict set bare_drivers $name 1
}

# The net on a pin. A port's own net carries the port's name.
proc pin_net {pin} {
    if {[get_property $pin is_port]} {
        return [get_nets [get_full_name $pin]]
    }
    return [get_nets -of_objects $pin]
}

proc output_pin {instance} {
    return [lindex [get_pins -of_objects $instance -filter "direction == output"] 0]
}

# Leaves of the tree that starts at a driver pin, through buffers and the delay cells of hold repair. Returns
# {leaves pins drivers buffers depth}, where pins holds every pin of the tree.
proc tree {driver} {
    set leaves {}
    set pins [list $driver]
    set drivers [list $driver]
    set buffers 0
    set depth 0
    set level [list $driver]
    while {[llength $level] > 0} {
        set next {}
        foreach pin $level {
            foreach load [get_pins -quiet -of_objects [pin_net $pin] -filter "direction == input"] {
                if {[get_property $load is_port]} {
                    continue
                }
                lappend pins $load
                set instance [$load instance]
                if {[regexp {^sg13g2_(buf|dlygate)} [get_property $instance ref_name]]} {
                    set output [output_pin $instance]
                    lappend pins $output
                    lappend drivers $output
                    lappend next $output
                    incr buffers
                } else {
                    lappend leaves $load
                }
            }
        }
        if {[llength $next] > 0} {
            incr depth
        }
        set level $next
    }
    return [list $leaves $pins $drivers $buffers $depth]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Roots
# A reset_sync's tree starts at its bypass mux, the mux that reads its second flop, through the
# buffers that repair may put there. At the top the reset ports have trees of their own up to the
# synchronizers.
set roots {}
set failures 0
foreach sync $synchronizers {
    set held [$block findNet $sync.held]
    set mux ""
    set nets [expr {$held eq "NULL" ? {} : [list $held]}]
    while {[llength $nets] > 0 && $mux eq ""} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {[string match sg13g2_mux2_* $master]} {
                set mux [[$iterm getInst] getName]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {$mux eq ""} {
        puts "FAIL reset_tree_$sync: no net $sync.held read by a bypass mux"
        incr failures
        continue
    }
    lappend roots $sync [output_pin [get_cells $mux]]
}
foreach port $ports {
    if {[llength [get_ports -quiet $port]] == 0} {
        puts "FAIL reset_tree_$port: no port $port"
        incr failures
        continue
    }
    lappend roots $port [sta::find_pin $port]
}

# At the top a gate that both port trees reach gives the reset of what either reset clears
if {[llength $ports] > 1} {
    set common {}
    foreach port $ports {
        if {[llength [get_ports -quiet $port]] == 0} {
            continue
        }
        set reached [lsort -unique [lmap leaf [lindex [tree [sta::find_pin $port]] 0] {
            expr {[get_property $leaf lib_pin_name] eq "RESET_B" ? [continue] : [get_full_name [$leaf instance]]}}]]
        set common [expr {[llength $common] == 0 ? $reached : [lmap name $common {expr {$name in $reached ? $name : [continue]}}]}]
    }
    foreach name $common {
        lappend roots either_[string trim $name _] [output_pin [get_cells $name]]
    }
}

foreach {name root} $roots {
    lassign [tree $root] leaves pins drivers buffers depth
    set bare [lmap pin $drivers {expr {[dict exists $bare_drivers [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]
    if {[llength $bare] > 0} {
        puts "FAIL reset_tree_$name: no parasitics on the nets of [join $bare {, }]"
        incr failures
        continue
    }
    set start [arrival $root]
    set registers {}
    set blocks {}
    foreach leaf $leaves {
        set instance [$leaf instance]
        if {[get_property $instance is_macro] || [get_property $instance is_hierarchical]} {
            lappend blocks $leaf
        } elseif {[get_property $leaf lib_pin_name] eq "RESET_B"} {
            lappend registers $leaf
        }
    }
    if {[llength $registers] + [llength $blocks] == 0 || $start eq ""} {
        puts "FAIL reset_tree_$name: no timed reset pin below [get_full_name $root]"
        incr failures
        continue
    }

    set delays {}
    foreach leaf [concat $registers $blocks] {
        set at [arrival $leaf]
        if {$at eq ""} {
            puts "FAIL reset_tree_$name: no arrival at [get_full_name $leaf]"
            incr failures
            continue
        }
        lappend delays [expr {$at - $start}]
    }
    set register_delays [lrange $delays 0 [llength $registers]-1]
    set block_delays [lrange $delays [llength $registers] end]

    set worst 0.0
    set worst_pin $root
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    set verdict [expr {$worst <= $slew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    set line [format "%s reset_tree_%s: %d buffers, %d deep" $verdict $name $buffers $depth]
    if {[llength $register_delays] > 0} {
        append line [format ", %d reset pins at %.3f to %.3f ns" [llength $register_delays] \
            [tcl::mathfunc::min {*}$register_delays] [tcl::mathfunc::max {*}$register_delays]]
    }
    if {[llength $block_delays] > 0} {
        append line [format ", %d partition pins at %.3f to %.3f ns" [llength $block_delays] \
            [tcl::mathfunc::min {*}$block_delays] [tcl::mathfunc::max {*}$block_delays]]
    }
    append line [format ", worst slew %.3f ns at %s (limit %.3f)" $worst [get_full_name $worst_pin] $slew_limit]
    puts $line
}

if {$failures > 0} {
    puts "RESET TREES FAIL: $failures checks"
    exit 1
}
puts "RESET TREES PASS"
