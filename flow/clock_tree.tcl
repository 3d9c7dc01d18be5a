# Clock trunks, clock trees and repair at both corners
set corners {slow fast}
source flow/load.tcl
source flow/clock_procs.tcl
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $repair_dont_use

# A root buffer stands on its port's pin, moved into the core
proc root_xy {port} {
    set box [[$::block findBTerm $port] getBBox]
    set core [$::block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max(min(([$box yMin] + [$box yMax]) / 2, [$core yMax]), [$core yMin])}]
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc input_pins {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc ref_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_clock_gate {pin} {
    return [string match sg13g2_*lgcp_* [ref_of $pin]]
}

# Clusters of at most size pins, by halving along the longer side
proc clusters {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lappend points [list $pin {*}[pin_xy $pin]]
    }
    set x_sorted [lsort -real -index 1 $points]
    set y_sorted [lsort -real -index 2 $points]
    set width [expr {[lindex $x_sorted end 1] - [lindex $x_sorted 0 1]}]
    set height [expr {[lindex $y_sorted end 2] - [lindex $y_sorted 0 2]}]
    set sorted [expr {$width >= $height ? $x_sorted : $y_sorted}]
    set half [expr {[llength $sorted] / 2}]
    set result {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set part_pins {}
        foreach point $part {
            lappend part_pins [lindex $point 0]
        }
        lappend result {*}[clusters $part_pins $size]
    }
    return $result
}

# Late arrivals at the sinks of a tree: count, least, mean and most
proc tree_arrival {net_name} {
    set arrivals {}
    foreach pin [clock_sinks [$::block findNet $net_name]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return {0 0 0 0}
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set sorted [lsort -real $arrivals]
    return [list [llength $arrivals] [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end]]
}

proc report_trees {title net_names} {
    foreach name $net_names {
        lassign [tree_arrival $name] count least mean most
        puts [format "CLOCK %s %s: %d sinks, late arrival %.3f to %.3f ns, mean %.3f ns" $title $name \
            $count $least $most $mean]
    }
}

open_regions

# Place of a cluster's trunk buffer
# The centre of the loads, unless that lies over an SRAM or in the strip on
# its side without pins. The SRAMs block Metal1 to Metal4, so wires from
# there reach the channels and the logic only round the column's east end,
# on Metal4 beside the SRAMs' edges. In release 1.1 the buffer that feeds
# both channels' SRAM clocks landed in the strip between u_mem1 and u_mem2,
# and the router narrowed two of its drops beside u_mem2's edge. Such a
# buffer goes east of the column, level with the centre.
proc trunk_location {pins} {
    lassign [centre $pins] x y
    set halo_x [lindex $::macro_halo 0]
    foreach inst [instances_of $::sram_master] {
        set box [$inst getBBox]
        set low_x [expr {double([$box xMin]) / $::dbu - $halo_x}]
        set high_x [expr {double([$box xMax]) / $::dbu + $halo_x}]
        set low_y [expr {double([$box yMin]) / $::dbu}]
        set high_y [expr {double([$box yMax]) / $::dbu}]
        # The pins are on the bottom edge of R0 and on the top edge of MX
        if {[$inst getOrient] eq "R0"} {
            set high_y [expr {$high_y + $::pair_gap}]
        } else {
            set low_y [expr {$low_y - $::pair_gap}]
        }
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
            set x [expr {$high_x + $::trunk_column_clearance}]
            puts [format "CLOCK trunk buffer moved from over the SRAM column to %.2f %.2f um" $x $y]
            break
        }
    }
    return [list $x $y]
}

# Clock trunk of one clock
# The trunk runs from the port's pin to the first gating level: every clock
# gate on the clock, one buffer in each SRAM channel for the two SRAMs that
# face it, and one buffer at the centre of the registers on the ungated clock.
# These loads are clustered by halving, a buffer drives each cluster from its
# centre (or east of the SRAM column, as above), and the last buffer stands
# at the pin. The trunk's nets get the wide rule, and the trees are built
# below the gates and the ungated buffer.
proc build_trunk {port} {
    set port_net [get_full_name [get_nets -of_objects [get_ports $port]]]
    set gate_pins {}
    set sram_pins {}
    set free_pins {}
    foreach pin [input_pins [get_nets $port_net]] {
        if {[is_clock_gate $pin]} {
            lappend gate_pins $pin
        } elseif {[lsearch -exact $::block_masters [ref_of $pin]] >= 0} {
            lappend sram_pins $pin
        } else {
            lappend free_pins $pin
        }
    }
    puts "CLOCK $port reaches [llength $gate_pins] clock gates, [llength $sram_pins] SRAMs and [llength $free_pins] registers"

    set loads $gate_pins
    set tree_nets {}
    set sram_nets {}
    set sram_order {}
    foreach pin $sram_pins {
        lappend sram_order [list $pin [lindex [pin_xy $pin] 1]]
    }
    set sram_order [lsort -real -index 1 $sram_order]
    for {set index 0} {$index < [llength $sram_order]} {incr index 2} {
        set pair [list [lindex $sram_order $index 0] [lindex $sram_order $index+1 0]]
        set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $pair -location [centre $pair] \
            -buffer_name ${port}_sram -net_name ${port}_sram]
        lappend loads [input_pin $buffer]
        lappend sram_nets [output_net $buffer]
    }
    if {[llength $free_pins] > 0} {
        set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $free_pins -location [centre $free_pins] \
            -buffer_name ${port}_free -net_name ${port}_free]
        lappend loads [input_pin $buffer]
        lappend tree_nets [output_net $buffer]
    }
    foreach pin $gate_pins {
        lappend tree_nets [output_net [get_cells -of_objects $pin]]
    }

    set trunk_nets [list $port_net]
    set level 0
    while {[llength $loads] > $::trunk_fanout} {
        set next_loads {}
        foreach cluster [clusters $loads $::trunk_fanout] {
            set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $cluster -location [trunk_location $cluster] \
                -buffer_name ${port}_trunk_$level -net_name ${port}_trunk_$level]
            lappend next_loads [input_pin $buffer]
            lappend trunk_nets [output_net $buffer]
        }
        set loads $next_loads
        incr level
    }
    set root [insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads -location [root_xy $port] \
        -buffer_name ${port}_root -net_name ${port}_root]
    lappend trunk_nets [output_net $root]
    puts "CLOCK $port trunk of [expr {[llength $trunk_nets] - 1}] buffers in [expr {$level + 1}] levels"

    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
    }
    return [list $tree_nets $sram_nets $trunk_nets]
}

# Trunk ends
# The root buffer is held with its input under the port's pin, and the
# column between them is kept clear of Metal2, so the trunk comes straight
# down on Metal4. A cluster buffer that feeds clock gates is held with its
# loads in its own row, each near its own x, since the router had reached
# gates a few rows off the buffer through Metal2 runs of up to 11 um. The
# last leg then runs along the row and drops by vias. The buffer's input
# pin gets a ring of blocked Metal2, so the drop from the root lands on it.
# A load more than trunk_hold_reach above or below the row is reached on
# Metal4 anyway and stays, and so do the loads of a root without cluster
# buffers (ring_clk).
proc hold_trunk_ends {port trunk_nets} {
    set pin [$::block findBTerm $port]
    set box [$pin getBBox]
    set root_input [lindex [[$pin getNet] getITerms] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set root_y [lindex [hold_pin $root_input $pin_x [expr {double([[$::block getCoreArea] yMin]) / $::dbu}]] 1]
    clear_column $pin_x [expr {double([$box yMax]) / $::dbu + 0.5}] $root_y

    set trunk_buffers {}
    foreach name $trunk_nets {
        set driver [[$::block findNet $name] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend trunk_buffers [[$driver getInst] getName]
        }
    }
    set held 0
    foreach name $trunk_nets {
        set net [$::block findNet $name]
        set driver [$net getFirstOutput]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0 || [$driver getInst] eq [$root_input getInst]} {
            continue
        }
        set gates 0
        foreach inst $loads {
            if {[$inst getName] in $trunk_buffers} {
                set gates -1
                break
            }
            if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
                incr gates
            }
        }
        if {$gates <= 0} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set row_y [lindex [hold_at [$driver getInst] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] 1]
        clear_pin [[$driver getInst] findITerm A]
        foreach inst $loads {
            lassign [$inst getLocation] x y
            set rise [expr {abs(double($y) / $::dbu - $row_y)}]
            if {$rise > $::trunk_hold_reach} {
                puts [format "CLOCK %s stays %.1f um off the row of its trunk buffer" [$inst getName] $rise]
                continue
            }
            hold_at $inst [expr {double($x) / $::dbu}] $row_y
            incr held
        }
    }
    puts "CLOCK $port trunk: $held loads of the first gating level held in their buffers' rows"
}

create_ndr -name clock_trunk -width *$trunk_width_factor -spacing *$trunk_width_factor
set tree_nets [dict create]
set sram_nets {}
set trunk_nets [dict create]
foreach clock {clk ring_clk} {
    lassign [build_trunk $clock] trees srams trunks
    dict set tree_nets $clock $trees
    dict set trunk_nets $clock $trunks
    lappend sram_nets {*}$srams
}
detailed_placement
dict for {clock trunks} $trunk_nets {
    hold_trunk_ends $clock $trunks
}
clear_trunk_inputs

# Trees
clock_tree_synthesis -clk_nets [concat {*}[dict values $tree_nets]] -sink_clustering_size $tree_cluster_size \
    -max_skew $tree_max_skew -apply_ndr none
report_cts

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Balance
# A gated tree's depth follows its register count, so the trees of one clock
# end at different times. Each tree gets buffers after its root until its mean
# arrival lies within the tolerance of the latest tree of its clock. The SRAM
# branches stay early on purpose, for their read paths.
dict for {clock trees} $tree_nets {
    report_trees "tree before balance" $trees
    set latest 0.0
    foreach net $trees {
        set latest [expr {max($latest, [lindex [tree_arrival $net] 2])}]
    }
    for {set round 0} {$round < 40} {incr round} {
        set added 0
        foreach net $trees {
            if {[lindex [tree_arrival $net] 2] < $latest - $balance_tolerance} {
                set driver [[$block findNet $net] getFirstOutput]
                lassign [$driver getAvgXY] found x y
                insert_buffer -buffer_cell $balance_buffer -net $net \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name ${clock}_delay -net_name ${clock}_delay
                incr added
            }
        }
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
    puts "CLOCK $clock balanced in $round rounds"
    report_trees tree $trees
}
report_trees sram $sram_nets
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair at both corners
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Scan shift has hold budgets of its own at the scan ports
read_constraints shift
repair_timing -hold -hold_margin $hold_margin
puts [format "TIMING %s mode shift hold_ns %.3f" clock_tree [sta::worst_slack -min]]
read_constraints

close_regions
detailed_placement
check_placement
report_stage clock_tree
report_timing_summary clock_tree
write_stage
