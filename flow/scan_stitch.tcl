# Scan stitching by location, after the first global placement
source flow/load.tcl

# Clock root of a flop
# Walks back from the clock pin through buffers, inverters and clock gates
# to the input port that the clock enters by.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set driver_inst [$driver getInst]
        set master_name [[$driver_inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
            set net [[$driver_inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
            set net [[$driver_inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops stay off the chains
proc is_scan_flop {inst} {
    return [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![is_spare $inst]}]
}

proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set flops_of [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set root [clock_root $inst]
    if {![dict exists $scan_chains $root]} {
        error "flop [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend flops_of $root $inst
    dict set root_of [$inst getName] $root
}

# Synchronizer pairs
# A first stage takes its D from a tie cell or from a flop of the other clock,
# and its Q drives only the D of a second stage on its own clock. The pair is
# kept together in a chain, the second stage right behind the first, so the
# chain adds no load to the first stage's output and never ends on it.
set second_stage_of [dict create]
set is_second_stage [dict create]
dict for {root flops} $flops_of {
    foreach inst $flops {
        set d_net [[$inst findITerm D] getNet]
        set q_net [[$inst findITerm Q] getNet]
        if {$d_net eq "NULL" || $q_net eq "NULL"} {
            continue
        }
        set driver [$d_net getFirstOutput]
        set from_other_side 0
        if {$driver ne "NULL"} {
            set driver_inst [$driver getInst]
            set driver_name [$driver_inst getName]
            if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
                set from_other_side 1
            } elseif {[dict exists $root_of $driver_name] && [dict get $root_of $driver_name] ne $root} {
                set from_other_side 1
            }
        }
        set loads {}
        foreach iterm [$q_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {!$from_other_side || [llength $loads] != 1 || [llength [$q_net getBTerms]] != 0} {
            continue
        }
        set load [lindex $loads 0]
        set load_inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [is_scan_flop $load_inst]
            && [dict get $root_of [$load_inst getName]] eq $root} {
            dict set second_stage_of [$inst getName] $load_inst
            dict set is_second_stage [$load_inst getName] 1
        }
    }
}
puts "SCAN [dict size $second_stage_of] synchronizer pairs kept together"

# Chain order
# Units (a flop, or a synchronizer pair) are sorted along a serpentine over
# horizontal stripes from the south edge, and each clock's run is cut into
# chains of equal length, so every chain covers one band of the block.
set core [$block getCoreArea]
set stripe_height [micron $scan_stripe_height]
set chain_index 0
set chains {}
dict for {root count} $scan_chains {
    set units {}
    foreach inst [dict get $flops_of $root] {
        if {[dict exists $is_second_stage [$inst getName]]} {
            continue
        }
        lassign [flop_location $inst] x y
        set stripe [expr {($y - [$core yMin]) / $stripe_height}]
        set key [expr {$stripe % 2 == 0 ? $x : -$x}]
        set unit [list $inst]
        if {[dict exists $second_stage_of [$inst getName]]} {
            lappend unit [dict get $second_stage_of [$inst getName]]
        }
        lappend units [list $stripe $key $unit]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]
    set order {}
    foreach unit $units {
        lappend order {*}[lindex $unit 2]
    }
    set total [llength $order]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set last [expr {max($start, ($k + 1) * $total / $count - 1)}]
        if {$k == $count - 1} {
            set last [expr {$total - 1}]
        }
        # the cut moves on past a first stage, so no chain ends on one
        while {$last < $total - 1 && [dict exists $second_stage_of [[lindex $order $last] getName]]} {
            incr last
        }
        lappend chains [list $chain_index $root [lrange $order $start $last]]
        set start [expr {$last + 1}]
        incr chain_index
    }
}

# Chain ends
# The last flop of a chain drives scan_out, which must be known from reset
# while scan_en is 0. Where the cut leaves a flop whose reset is tied, a
# synchronizer stage or a port register, a flop that the level's reset
# clears is moved to the end, the one that adds the least wire on the way to
# the chain's exit. Synchronizer stages never move, so the pairs stay
# together and no chain ends on a first stage.
set reset_ports {rst_n ring_rst_n}

# The reset port that a flop's RESET_B comes from, through the reset tree and
# the synchronizer's test bypass, or "" where it is tied
proc reset_source {inst} {
    set pending [list [[$inst findITerm RESET_B] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::reset_ports} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]} {
            continue
        }
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return ""
}

# A port register's output keeps to its own port, since the port's budget is
# timed on it
proc drives_port {inst} {
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master_name]} {
                lappend pending [[[$iterm getInst] findITerm [expr {[string match *inv* $master_name] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return 0
}

proc in_synchronizer {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::second_stage_of $name] || [dict exists $::is_second_stage $name]}]
}

# A chain leaves the level's own flops at its scan_out port
proc chain_exit {index} {
    set box [[$::block findBTerm "scan_out\[$index\]"] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Why a flop cannot end a chain, or "" where it can
proc end_refusal {inst} {
    if {[reset_source $inst] eq ""} {
        return "whose reset is tied"
    }
    if {[in_synchronizer $inst]} {
        return "a synchronizer stage"
    }
    if {[drives_port $inst]} {
        return "a port register"
    }
    return ""
}

set chain_members [dict create]
set chain_root [dict create]
foreach chain $chains {
    lassign $chain index root members
    dict set chain_members $index $members
    dict set chain_root $index $root
}

# A chain takes its new end from its own flops, and from another chain of
# the same clock only when it has none that qualify. The last flop of that
# chain is left in place. The detour is the wire from the cut's last flop
# through the candidate to the exit, less the direct one. The gap that the
# candidate leaves is closed between its serpentine neighbours and is ignored.
dict for {index root} $chain_root {
    set members [dict get $chain_members $index]
    set last [lindex $members end]
    set reason [end_refusal $last]
    if {$reason eq ""} {
        puts "SCAN chain $index ends on [$last getName] as cut, reset by [reset_source $last]"
        continue
    }

    set exit [chain_exit $index]
    set last_location [flop_location $last]
    set direct [distance $last_location $exit]
    set best {}
    set donors [list $index]
    dict for {other other_root} $chain_root {
        if {$other != $index && $other_root eq $root} {
            lappend donors $other
        }
    }
    foreach donor $donors {
        set donor_members [dict get $chain_members $donor]
        for {set position 0} {$position < [llength $donor_members] - 1} {incr position} {
            set inst [lindex $donor_members $position]
            if {[end_refusal $inst] ne ""} {
                continue
            }
            set location [flop_location $inst]
            set reach [distance $last_location $location]
            set detour [expr {$reach + [distance $location $exit] - $direct}]
            if {$best eq "" || $detour < $best_detour || ($detour == $best_detour && $reach < $best_reach)} {
                set best [list $donor $position]
                set best_detour $detour
                set best_reach $reach
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "no flop on $root that the reset clears can end chain $index"
    }

    lassign $best donor position
    set donor_members [dict get $chain_members $donor]
    set moved [lindex $donor_members $position]
    dict set chain_members $donor [lreplace $donor_members $position $position]
    dict lappend chain_members $index $moved
    puts [format "SCAN chain %d ends on %s, reset by %s, moved from place %d of chain %d, %.1f um away with %.1f um of detour, since the cut ended on %s, %s" \
        $index [$moved getName] [reset_source $moved] [expr {$position + 1}] $donor \
        [expr {double($best_reach) / $dbu}] [expr {double($best_detour) / $dbu}] [$last getName] $reason]
}

set chains {}
dict for {index root} $chain_root {
    lappend chains [list $index $root [dict get $chain_members $index]]
}

# Stitching
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# A level with port buffers gives each chain port one of its own on the pin,
# kept as it is. The chain's last flop also drives its own logic, and the
# first one may stand far from its pin.
proc port_buffer {port_name input_net} {
    set bterm [$::block findBTerm $port_name]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer_cell] \
        "[string map {[ _ ] {}} $port_name]_buffer"]
    set pin [$bterm getBBox]
    set core [$::block getCoreArea]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
        [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $::block "[string map {[ _ ] {}} $port_name]_buffered"]
    [$buffer findITerm X] connect $output_net
    $buffer setDoNotTouch 1
    return $output_net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[$inst getId]"]
        $q connect $net
    }
    return $net
}

# The partition pin that drives a net, through buffers and inverters, or ""
proc partition_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {[$master isBlock]} {
            return $driver
        }
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            return ""
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    return ""
}

# A chain ends on this level's own flops at its scan_out port. At the top the
# ports already run through the four partitions as the RTL wires them, so the
# own segment takes over the net that u_part3's chain drives and only the
# scan_out port moves. In a partition the chain starts at the scan_in port,
# and the scan_out port, tied low until now, takes the last flop.
foreach chain $chains {
    lassign $chain index root members
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$bterm getNet]
    set entry ""
    if {$old_net ne "NULL"} {
        set entry [partition_driver $old_net]
    }

    if {$entry ne ""} {
        set name "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
        if {[[$entry getMTerm] getName] ne "scan_out\[$index\]"} {
            error "scan_out\[$index\] is driven by $name, not by a partition's scan_out\[$index\]"
        }
        # The old net is renamed, because with the port's name a netlist or
        # SPEF reader would take it for the port's own net.
        $bterm disconnect
        set net $old_net
        $net rename "scan_segment_in_$index"
        set start "after $name, "
    } else {
        set net [port_net "scan_in\[$index\]"]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                error "scan_in\[$index\] already drives [[$iterm getInst] getName]"
            }
        }
        if {[info exists port_buffer_cell]} {
            set net [port_buffer "scan_in\[$index\]" $net]
        }
        set start ""
    }

    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $net
        set net [output_net $inst]
    }

    if {$entry eq "" && $old_net ne "NULL"} {
        $bterm disconnect
        set driver [$old_net getFirstOutput]
        if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    if {$entry eq "" && [info exists port_buffer_cell]} {
        set net [port_buffer "scan_out\[$index\]" $net]
    }
    $bterm connect $net
    puts [format "SCAN chain %d on %s: %d flops, %sfrom %s to %s, then scan_out\[%d\]" $index $root [llength $members] \
        $start [[lindex $members 0] getName] [[lindex $members end] getName] $index]
}

# Supplies of the port buffers, and legal places for the cells, so the
# continuous flow's checks see rows and keep-outs as they will stay
global_connect
detailed_placement

report_stage scan_stitch
write_stage
