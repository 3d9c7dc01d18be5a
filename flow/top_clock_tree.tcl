# Top clock trunks, trees, balance and repair at both corners
set corners {slow fast}
source flow/load.tcl
source flow/clock_procs.tcl
foreach corner $corners {
    source $::env(PART_LATENCY_[string toupper $corner])
}
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $repair_dont_use
create_ndr -name clock_trunk -width *$trunk_width_factor -spacing *$trunk_spacing_factor

proc um_xy {dbu_x dbu_y} {
    return [list [expr {double($dbu_x) / $::dbu}] [expr {double($dbu_y) / $::dbu}]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [um_xy [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_net {pin} {
    return [get_full_name [get_nets -of_objects $pin]]
}

# Trunk nets are clock nets, so they take the clock's layers and wire
# values, and they are twice the width
proc trunk_net {name} {
    [$::block findNet $name] setSigType CLOCK
    assign_ndr -ndr clock_trunk -net $name
}

# Chain of trunk buffers
# The buffers stand every trunk_spacing along a path that leaves the driver
# vertically to the row at lane_y, runs along that row and turns to the load.
# They are placed from the load back to the driver, so the last one stands
# beside the driver. Returns the chain's nets, its head (the input pin of
# the buffer at the driver), each buffer's output net with its distance
# from the driver along the path, and the input pin that the buffer at the
# driver feeds.
proc build_chain {name load_pins driver_xy lane_y load_xy} {
    lassign $driver_xy driver_x driver_y
    lassign $load_xy load_x load_y
    set points [list $load_xy [list $load_x $lane_y] [list $driver_x $lane_y] $driver_xy]
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set stages [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
    set step [expr {$length / $stages}]

    set nets {}
    set taps {}
    set loads $load_pins
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set follower $loads
        set where [point_along $points [expr {$stage * $step}]]
        set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads -location $where \
            -buffer_name ${name}_trunk -net_name ${name}_trunk]
        lappend nets [output_net $buffer]
        lappend taps [list [expr {$length - $stage * $step}] [output_net $buffer]]
        set loads [input_pin $buffer]
    }
    lappend nets [driver_net $loads]
    puts [format "CLOCK %s trunk of %d buffers over %.0f um" $name [expr {$stages + 1}] $length]
    return [list $nets $loads [lsort -real -index 0 $taps] $follower]
}

proc point_along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set segment [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $segment || $b eq [lindex $points end]} {
            set share [expr {$segment > 0 ? min(1.0, $distance / $segment) : 0.0}]
            return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
        }
        set distance [expr {$distance - $segment}]
    }
}

# A branch is timed at one pin plus what follows it: the partition's own
# latency behind its clock pin, or the mean depth of a tree of the top's
# registers behind the input of the tree's root buffer.
proc branch_arrival {branch corner} {
    lassign [dict get $::branches $branch] clock pin
    return [expr {[arrival [get_pins $pin] $corner $clock] + [dict get $::behind $branch $corner]}]
}

proc measure_trees {} {
    dict for {branch info} $::branches {
        lassign $info clock pin tree
        foreach corner $::corners {
            if {$tree eq ""} {
                dict set ::behind $branch $corner $::part_latency($corner,$clock)
            } else {
                set sinks [clock_sinks [$::block findNet $tree] cells]
                set depth [expr {[mean_arrival $sinks $corner $clock] - [arrival [get_pins $pin] $corner $clock]}]
                dict set ::behind $branch $corner $depth
            }
        }
    }
}

proc report_branches {title} {
    measure_trees
    foreach clock {clk ring_clk} {
        foreach corner $::corners {
            set arrivals {}
            dict for {branch info} $::branches {
                if {[lindex $info 0] eq $clock} {
                    lappend arrivals [branch_arrival $branch $corner]
                    puts [format "CLOCK %s %s %s %s: %.3f ns" $title $clock $corner $branch [lindex $arrivals end]]
                }
            }
            set sorted [lsort -real $arrivals]
            puts [format "CLOCK %s %s %s: insertion %.3f to %.3f ns, skew %.3f ns" $title $clock $corner \
                [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        }
    }
}

open_regions

# Core clock
# The port drives a root buffer at the pin, which drives the five root
# gates beside it and the trunk of the ungated registers (the sequencer and
# the core end of the freeze handshake). Each partition's gate drives a trunk
# along the corridor under the partitions to that partition's clock pin, and
# the band's gate a trunk to the centre of the band's registers.
set trunk_nets {}
set branches [dict create]
set heads [dict create]
set pad_rows [dict create]
set core [$block getCoreArea]
set part_edge [[[lindex [instances_of sos_part] 0] getBBox] yMin]
set corridor_y [expr {double($part_edge) / $dbu - $corridor_depth}]
set lane 0

proc tree_root {name pins} {
    set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $pins -location [centre $pins] \
        -buffer_name $name -net_name $name]
    return [list [input_pin $buffer] [output_net $buffer] [inst_xy [sta::sta_to_db_inst $buffer]]]
}

# The buffer that drives a partition's clock pin stands under the pin, with
# a clear column up to it, because the router had joined a legalized buffer
# 3 um beside the pin through Metal2.
proc hold_under_pin {part_pin} {
    set last [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $part_pin] \
        -filter "direction == output"]]]
    lassign [pin_xy $part_pin] pin_x pin_y
    set last_y [lindex [hold_pin [$last findITerm X] $pin_x $pin_y] 1]
    clear_column $pin_x [expr {$last_y + double([[$last getMaster] getHeight]) / $::dbu}] \
        [expr {double([[[sta::sta_to_db_inst [get_cells -of_objects $part_pin]] getBBox] yMin]) / $::dbu}]
}

set free_pins {}
set gate_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
        lappend gate_pins $pin
    } else {
        lappend free_pins $pin
    }
}
puts "CLOCK clk reaches [llength $gate_pins] root gates and [llength $free_pins] ungated registers"
set root_xy [list [expr {double([$core xMin]) / $dbu + $root_offset}] [lindex [pin_xy [lindex $gate_pins 0]] 1]]

lassign [tree_root clk_free $free_pins] tree_pin tree_net tree_xy
lassign [build_chain clk_free $tree_pin $root_xy [lindex $root_xy 1] $tree_xy] nets head taps follower
lappend trunk_nets {*}$nets
dict set branches free [list clk [get_full_name $tree_pin] $tree_net]
dict set heads free $follower
dict set pad_rows free $root_xy
set free_head $head

foreach pin $gate_pins {
    set gate [get_cells -of_objects $pin]
    set gclk [get_pins -of_objects $gate -filter "direction == output"]
    set gate_xy [pin_xy $gclk]
    if {[regexp {u_gate_part([0-3])} [get_full_name $gate] -> index]} {
        set branch part$index
        set part_pin [get_pins u_part$index/clk]
        set lane_y [expr {$corridor_y - $lane * $lane_pitch}]
        incr lane
        lassign [build_chain clk_$branch $part_pin $gate_xy $lane_y [pin_xy $part_pin]] nets head taps follower
        hold_under_pin $part_pin
        dict set pad_rows $branch [list [lindex $gate_xy 0] $lane_y]
        dict set branches $branch [list clk u_part$index/clk {}]
    } else {
        set branch band
        lassign [tree_root clk_band [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"]] \
            tree_pin tree_net tree_xy
        lassign [build_chain clk_band $tree_pin $gate_xy [lindex $gate_xy 1] $tree_xy] nets head taps follower
        dict set pad_rows $branch $gate_xy
        dict set branches $branch [list clk [get_full_name $tree_pin] $tree_net]
    }
    # first buffer in the gate's own row
    hold_at [sta::sta_to_db_inst [get_cells -of_objects $head]] {*}$gate_xy
    lappend trunk_nets {*}$nets
    dict set heads $branch $follower
}

set root [insert_buffer -buffer_cell $trunk_buffer -load_pins [concat $gate_pins [list $free_head]] \
    -location $root_xy -buffer_name clk_root -net_name clk_root]
lappend trunk_nets [output_net $root] clk

# Ring clock
# The ring clock has no gate at its root, so one spine serves all its loads
# and leaves the corridor's lanes to the core clock. From a root buffer at
# the south pin the spine runs along a lane to the farthest load. Each load,
# every partition's ring_clk pin and the root of the top segment's tree,
# has a tap buffer on the lane below it, fed by the spine net that passes it.
set ring_loads {}
set ring_free {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports ring_clk]] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sos_part"} {
        regexp {u_part([0-3])} [get_full_name [get_cells -of_objects $pin]] -> index
        lappend ring_loads [list ring_part$index [get_full_name $pin] {}]
    } else {
        lappend ring_free $pin
    }
}
lassign [tree_root ring_free $ring_free] tree_pin tree_net tree_xy
lappend ring_loads [list ring_free [get_full_name $tree_pin] $tree_net]

set ring_pin [[$block findBTerm ring_clk] getBBox]
set ring_root_xy [list [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2.0 / $dbu}] \
    [expr {double([$core yMin]) / $dbu + $root_offset}]]
set lane_y [expr {$corridor_y - $lane * $lane_pitch}]
incr lane

# A partition's tap drives a buffer under the partition's ring_clk pin, as
# the core clock's chains do. Fed from the lane alone, the tap's drop had
# run 23 um on Metal2 to the antenna diode at the pin. The taps are held in
# the lane's row with their balance buffers, which the router had joined
# through Metal2 to taps that the legalizer had put a row up.
set ring_taps {}
foreach load $ring_loads {
    lassign $load branch pin tree
    lassign [pin_xy [get_pins $pin]] x y
    set loads [get_pins $pin]
    if {$tree eq ""} {
        set drop [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name ${branch}_drop -net_name ${branch}_drop]
        hold_under_pin [get_pins $pin]
        lappend trunk_nets [output_net $drop]
        set loads [input_pin $drop]
    }
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $x $lane_y] \
        -buffer_name ${branch}_tap -net_name ${branch}_tap]
    hold_at [sta::sta_to_db_inst $buffer] $x $lane_y
    dict set pad_rows $branch [list $x $lane_y]
    lappend trunk_nets [output_net $buffer]
    lappend ring_taps [list $x [input_pin $buffer]]
    dict set branches $branch [list ring_clk $pin $tree]
    dict set heads $branch [input_pin $buffer]
}
set ring_taps [lsort -real -index 0 $ring_taps]
lassign [lindex $ring_taps end] far_x far_pin
lassign [build_chain ring_spine $far_pin $ring_root_xy $lane_y [list $far_x $lane_y]] nets head spine
lappend trunk_nets {*}$nets

# The spine's last buffer stands beside the farthest tap in its row, since
# the legalizer had put it a row up and the router joined the two through
# Metal2.
set spine_end [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $far_pin] \
    -filter "direction == output"]]]
hold_at $spine_end [expr {$far_x - double([[$spine_end getMaster] getWidth]) / $dbu}] $lane_y
set rise [expr {$lane_y - [lindex $ring_root_xy 1]}]
foreach tap [lrange $ring_taps 0 end-1] {
    lassign $tap x pin
    set along [expr {$rise + $x - [lindex $ring_root_xy 0]}]
    set feed [lindex $spine 0 1]
    foreach point $spine {
        if {[lindex $point 0] <= $along} {
            set feed [lindex $point 1]
        }
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [$block findNet $feed]
}

set ring_root [insert_buffer -buffer_cell $trunk_buffer -load_pins [list $head] -location $ring_root_xy \
    -buffer_name ring_root -net_name ring_root]
lappend trunk_nets [output_net $ring_root] ring_clk

# The root buffer and the spine's first buffer stand side by side in one
# row. Legalized a row apart, they were joined through Metal2.
lassign [hold_at [sta::sta_to_db_inst $ring_root] {*}$ring_root_xy] root_x root_y
set root_width [expr {double([[[sta::sta_to_db_inst $ring_root] getMaster] getWidth]) / $dbu}]
hold_at [sta::sta_to_db_inst [get_cells -of_objects $head]] [expr {$root_x + $root_width}] $root_y

foreach net [lsort -unique $trunk_nets] {
    trunk_net $net
}
detailed_placement

# Trees below the trunks
set tree_nets {}
dict for {branch info} $branches {
    if {[lindex $info 2] ne ""} {
        lappend tree_nets [lindex $info 2]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $tree_cluster_size \
    -max_skew $tree_max_skew -apply_ndr none
report_cts

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_branches "before balance"

# Balance
# Every branch of a clock is delayed at its head, right after the trunk
# buffer beside its gate or root (or at a ring tap), until it reaches the
# latest branch of that clock at the slow corner. These buffers scale with
# the corner as the partition's own tree does, so the fast corner stays
# close. Each one stands balance_pitch east of the one before, so that the
# wire between them is a trunk wire like the others, on the clock's layers
# at twice the width. They are held in the branch's row, because the
# legalizer had put some into the row above and the router then joined them
# through Metal2.
#
# The trunks are timed with the resistance and capacitance that their wide
# wires take once routed, a tenth of the resistance that placement gives
# every clock wire, which over 5 mm made up half a nanosecond of skew. The
# trees' own depth is taken before, with the placement's wires, which suit
# their narrow ones.
measure_trees
set_wire_rc -clock -resistance $trunk_wire_resistance -capacitance $trunk_wire_capacitance
estimate_parasitics -placement
foreach clock {clk ring_clk} {
    set latest 0.0
    dict for {branch info} $branches {
        if {[lindex $info 0] eq $clock} {
            set latest [expr {max($latest, [branch_arrival $branch slow])}]
        }
    }
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set added 0
        dict for {branch info} $branches {
            if {[lindex $info 0] ne $clock || [branch_arrival $branch slow] >= $latest - $balance_tolerance} {
                continue
            }
            set head [dict get $heads $branch]
            lassign [dict get $pad_rows $branch] x y
            set x [expr {$x + $balance_pitch}]
            dict set pad_rows $branch [list $x $y]
            set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins [list $head] \
                -location [list $x $y] -buffer_name ${branch}_delay -net_name ${branch}_delay]
            hold_at [sta::sta_to_db_inst $buffer] $x $y
            trunk_net [output_net $buffer]
            dict set heads $branch [input_pin $buffer]
            incr added
        }
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
    puts "CLOCK $clock balanced in $round rounds"
}
clear_trunk_inputs

# Root buffer outputs and root gates
# Each root buffer drives loads in several rows, and the router left its
# output pin through Metal2 to reach a free Metal3 track a row away. The
# root gates stand in a column one row apart, and the router joined their
# clock pins through Metal2 between the rows. The ring round each of these
# pins makes it take a via stack at the pin.
foreach buffer [list $root $ring_root] {
    clear_pin [sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction == output"]]
}
foreach pin $gate_pins {
    clear_pin [sta::sta_to_db_pin $pin]
}
estimate_parasitics -placement
foreach clock {clk ring_clk} {
    foreach corner $corners {
        set arrivals {}
        dict for {branch info} $branches {
            if {[lindex $info 0] eq $clock} {
                lappend arrivals [format "%s %.3f" $branch [branch_arrival $branch $corner]]
            }
        }
        puts "CLOCK balanced with trunk wires $clock $corner: [join $arrivals {, }] ns"
    }
}
set_wire_parasitics
estimate_parasitics -placement
report_branches balanced
report_clock_latency
report_clock_skew

# Port buffers
# Every port on the south and west edges that switches gets a buffer at
# its pin, so the registers behind it see one load and one driver. The
# clocks have their trunks, and scan_en and test_mode hold still in
# each mode. The buffers are kept as they are, because setup repair
# would otherwise take out the one on rst_n.
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk ring_clk scan_en test_mode}
        || [[$bterm getBBox] yMax] >= [[$block getDieArea] yMax]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set where [um_xy $x $y]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $where \
            -buffer_name port_in -net_name port_in]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -location $where \
            -buffer_name port_out -net_name port_out]
    }
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    incr buffered
}
puts "PORTS $buffered ports on the south and west edges buffered"

# Repair at both corners
# The north ports' nets are held as the floorplan drew them. Scan shift is
# repaired first, for its tester-timed inputs. It neither sizes down nor
# takes out buffers, because at the shift mode's 40 ns period it would do
# so on paths that the functional repair after it then has to mend again.
repair_design
read_constraints shift
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal
read_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

close_regions
detailed_placement
check_placement
estimate_parasitics -placement
report_branches repaired
report_stage clock_tree
read_constraints shift
puts [format "TIMING %s mode shift setup_ns %.3f hold_ns %.3f" clock_tree [sta::worst_slack -max] [sta::worst_slack -min]]
read_constraints
report_timing_summary clock_tree
write_stage
