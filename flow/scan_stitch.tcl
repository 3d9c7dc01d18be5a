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

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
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

# A chain runs from its scan_in port through this level's flops. At the top
# the port already leads into the partitions' chains, whose pins then move to
# the end of the top's segment. In a partition the scan_out port, tied low
# until now, takes the last flop.
foreach chain $chains {
    lassign $chain index root members
    set net [port_net "scan_in\[$index\]"]
    set onward {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend onward $iterm
            $iterm disconnect
        }
    }
    if {[llength $onward] == 0 && [info exists port_buffer_cell]} {
        set net [port_buffer "scan_in\[$index\]" $net]
    }
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $net
        set net [output_net $inst]
    }

    if {[llength $onward] > 0} {
        foreach iterm $onward {
            $iterm connect $net
        }
        set end "[[[lindex $onward 0] getInst] getName]/[[[lindex $onward 0] getMTerm] getName]"
    } else {
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set old_net [$bterm getNet]
        if {$old_net ne "NULL"} {
            $bterm disconnect
            set driver [$old_net getFirstOutput]
            if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy [$driver getInst]
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        if {[info exists port_buffer_cell]} {
            set net [port_buffer "scan_out\[$index\]" $net]
        }
        $bterm connect $net
        set end "scan_out\[$index\]"
    }
    puts [format "SCAN chain %d on %s: %d flops, from %s to %s, then %s" $index $root [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName] $end]
}

# Supplies of the port buffers, and legal places for the cells, so the
# continuous flow's checks see rows and keep-outs as they will stay
global_connect
detailed_placement

report_stage scan_stitch
write_stage
