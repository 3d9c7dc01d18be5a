# Timing ECO on the routed top
# The ECO repairs on sign-off's own parasitics of the detail-routed layout,
# and only the new and changed cells are placed and routed again.
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $repair_dont_use

# Hold ends that the repair leaves short of its margin (RSZ-0064), each
# mended by delay cells ahead of its own pin, so that no other load of the
# net is delayed. This serves an end whose net also carries a path with
# little setup slack, such as the shift mode's reset into the synchronizers
# and the freeze handshake. A cell that makes the mode's worst setup slack
# negative is taken out again. Leaves the mode's constraints loaded.
proc mend_hold_ends {mode} {
    read_constraints $mode
    set count 0
    for {set round 1} {$round <= $::hold_mend_rounds} {incr round} {
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max [expr {$::hold_margin - 0.0005}]] {
            set name [get_full_name [get_property $path_end endpoint]]
            if {[get_pins -quiet $name] ne ""} {
                lappend ends $name [get_property $path_end slack]
            }
        }
        if {[llength $ends] == 0} {
            break
        }
        foreach {name slack} $ends {
            set setup_before [sta::worst_slack -max]
            # A held net, such as a reset tree's, is released for the insertion,
            # and it and the new net are held again after it.
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
            set held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
            if {$held} {
                $net setDoNotTouch 0
            }
            set cell [insert_buffer -buffer_cell $::hold_mend_cell -load_pins [get_pins $name] \
                -buffer_name eco_hold -net_name eco_hold]
            set cell_name [expr {[catch {$cell getName} found] ? [get_full_name $cell] : $found}]
            set setup_after [sta::worst_slack -max]
            if {$setup_after < 0.0 && $setup_after < $setup_before} {
                remove_buffers $cell_name
                if {$held} {
                    $net setDoNotTouch 1
                }
                puts [format "ECO hold %s %s: %+.3f ns, left, since a delay cell takes setup to %+.3f ns" \
                    $mode $name $slack $setup_after]
                continue
            }
            if {$held} {
                $net setDoNotTouch 1
                [[[$::block findInst $cell_name] findITerm X] getNet] setDoNotTouch 1
            }
            incr count
            set now [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0] slack]
            puts [format "ECO hold %s %s: %+.3f ns, %+.3f ns after %s (round %d)" $mode $name $slack $now $cell_name $round]
        }
    }
    puts "ECO hold $mode: $count delay cells"
}

# Input pins on a net, antenna diodes left out
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A database instance's output net, NULL if it has none
proc db_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Nets from a reset port to its reset tree: the port's net and the net after
# each lone load on it, up to the net that feeds the tree's root (reset_*)
proc reset_port_chain {port} {
    set net [[$::block findBTerm $port] getNet]
    set chain [list $net]
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || [string match reset_* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set net [db_output_net [[lindex $loads 0] getInst]]
        if {$net eq "NULL"} {
            break
        }
        lappend chain $net
    }
    return $chain
}

# In shift the reset ports' paths carry the removal checks at their
# synchronizers and the recovery checks into the freeze handshake, which runs
# across the die. Hold buffers that an earlier repair put on a port's own
# chain, ahead of its reset tree, delay both, so they are taken out, and the
# chain's nets are held while the hold repair runs. The synchronizers' removal
# is then mended ahead of their own pins. Each chain net's own dont_touch is
# kept in ::port_net_held, for release_reset_port_chain to set back.
proc clear_reset_port_chain {port} {
    set removed {}
    foreach net [reset_port_chain $port] {
        dict set ::port_net_held [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 0
        set loads [net_loads $net]
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {![[$inst getMaster] isBlock] && [string match hold* [$inst getName]]} {
                lappend removed [$inst getName]
            }
        }
    }
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
    }
    set left {}
    foreach name $removed {
        if {[$::block findInst $name] ne "NULL"} {
            lappend left $name
        }
    }
    puts "ECO reset port $port: [llength $removed] hold buffers named for removal ([join $removed { }]), [llength $left] left in place ([join $left { }])"
    foreach net [reset_port_chain $port] {
        $net setDoNotTouch 1
    }
}

proc release_reset_port_chain {port} {
    foreach net [reset_port_chain $port] {
        set name [$net getName]
        $net setDoNotTouch [expr {[dict exists $::port_net_held $name] ? [dict get $::port_net_held $name] : 0}]
    }
}

foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}
report_timing_summary eco_before none

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
read_constraints shift
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_size_down -skip_buffer_removal
read_constraints
set port_net_held {}
foreach port $reset_ports {
    clear_reset_port_chain $port
}
repair_routed_hold
mend_hold_ends shift
mend_hold_ends func
read_constraints
foreach port $reset_ports {
    release_reset_port_chain $port
}
detailed_placement
global_route -end_incremental
route_in_detail $::env(FLOW_OUT).drc.rpt
check_antennas -report_file $::env(FLOW_OUT).antennas.rpt

report_stage eco
extract_wires
report_timing_summary eco none
write_stage
