# Reset trees, built after global placement and before its repair
# Each reset_sync drives its domain's registers through a mux whose bypass
# passes the raw reset in scan shift, and at the top the reset ports run
# across the band to the synchronizers. Left to repair, these nets became
# chains of small slew buffers several nanoseconds long. We build each one
# as a tree instead: sinks clustered by location in groups of at most the
# Liberty fanout limit, a buffer at each group's centre, level by level up
# to a root buffer beside the driver, and repeaters on any branch longer
# than the span setting. Each buffer goes on the row site nearest its
# place, outside the macros, and the detailed placement stage legalizes it
# with the other cells. The tree is marked dont_touch so that later
# repair, the clock tree stage and the ECO leave it as built.

proc reset_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Leaf input pins of a net through any buffers on it, with those buffers
# and the nets behind them
proc reset_walk {net} {
    set sinks {}
    set buffers {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [reset_output $inst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"
                && [$output getNet] ne "NULL"} {
                lappend buffers $inst
                lappend nets [$output getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers [lrange $nets 1 end]]
}

# Leaf sinks of a net, through any buffers that repair put on it. Those
# buffers and their nets are deleted.
proc reset_collect_sinks {net} {
    lassign [reset_walk $net] sinks buffers nets
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach old $nets {
        odb::dbNet_destroy $old
    }
    return [list $sinks [llength $buffers]]
}

# Groups of at most size points, {x y iterm} each, no wider than limit
# (half perimeter), by halving the set across its wider side until every
# part fits.
proc reset_clusters {points size limit} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && $width + $height <= $limit)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set low [expr {(($groups / 2) * $count + $groups / 2) / $groups}]
    return [concat [reset_clusters [lrange $sorted 0 $low-1] $size $limit] \
        [reset_clusters [lrange $sorted $low end] $size $limit]]
}

# Row segments outside the macros, which the floorplan cut the rows around
proc reset_rows {} {
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $rows
}

# A new buffer on the site nearest to (x, y)
proc reset_buffer {name x y} {
    set master [[ord::get_db] findMaster $::reset_tree_buffer]
    set width [$master getWidth]
    set best Inf
    foreach row $::reset_tree_rows {
        lassign $row x_low y_low x_high y_high site orient
        if {$x_high - $x_low < $width} {
            continue
        }
        set near_x [expr {min(max($x, $x_low), $x_high - $width)}]
        set cost [expr {abs($near_x - $x) + abs($y_low - $y)}]
        if {$cost < $best} {
            set best $cost
            set best_x [expr {$x_low + (($near_x - $x_low) / $site) * $site}]
            set best_y $y_low
            set best_orient $orient
        }
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $best_orient
    $inst setLocation $best_x $best_y
    $inst setPlacementStatus PLACED
    lappend ::reset_tree_made $inst
    return $inst
}

# The net that a new buffer drives. It is named after the buffer with a
# suffix, because a net and an instance of one name confuse the readers
# of the extracted parasitics.
proc reset_output_net {buffer} {
    set net [odb::dbNet_create $::block [$buffer getName]_out]
    [$buffer findITerm X] connect $net
    lappend ::reset_tree_made $net
    return $net
}

proc reset_attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc reset_manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Repeaters along every branch of a tree net that is longer than the span
proc reset_repeat {net prefix} {
    set span [micron $::reset_tree_span]
    set driver [reset_output_on $net]
    set from [reset_xy $driver]
    set added 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set to [reset_xy $iterm]
        set steps [expr {int(ceil(double([reset_manhattan $from $to]) / $span)) - 1}]
        set upstream $net
        for {set step 1} {$step <= $steps} {incr step} {
            set share [expr {double($step) / ($steps + 1)}]
            set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
            set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
            set repeater [reset_buffer ${prefix}_repeater_[incr ::reset_tree_count] $x $y]
            reset_attach [$repeater findITerm A] $upstream
            set upstream [reset_output_net $repeater]
            incr added
        }
        if {$steps > 0} {
            reset_attach $iterm $upstream
        }
    }
    return $added
}

proc reset_output_on {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset tree net [$net getName] has no driver"
}

# The net that a reset_sync drives: the output of the mux that reads its
# second flop, through any buffer that placement put between them
proc reset_sync_net {sync} {
    set held [$::block findNet $sync.held]
    if {$held eq "NULL"} {
        error "no net $sync.held"
    }
    set nets [list $held]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {[string match sg13g2_mux2_* $master]} {
                return [[reset_output $inst] getNet]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend nets [[reset_output $inst] getNet]
            }
        }
    }
    error "no bypass mux reads $sync.held"
}

proc reset_spread {nodes} {
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]}]
}

proc reset_centre {nodes} {
    set x [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / double([llength $nodes]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / double([llength $nodes]))}]
    return [list $x $y]
}

# A buffer at place, driving a cluster. Returns the buffer's input as a
# node of the level above. Unless a place is given, a cluster that fits
# within the span takes its buffer at its centre. A wider one takes it at
# the point of its bounding box nearest the source, where the reset comes
# in, so that no member near the source waits for a detour through the
# cluster's far centre.
proc reset_level_buffer {prefix cluster {place ""}} {
    if {$place eq "" && [reset_spread $cluster] <= [micron $::reset_tree_span]} {
        set place [reset_centre $cluster]
    } elseif {$place eq ""} {
        set xs [lmap node $cluster {lindex $node 0}]
        set ys [lmap node $cluster {lindex $node 1}]
        lassign $::reset_tree_source x y
        set place [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
            [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
    }
    set buffer [reset_buffer ${prefix}_[incr ::reset_tree_count] {*}$place]
    set net [reset_output_net $buffer]
    foreach node $cluster {
        reset_attach [lindex $node 2] $net
    }
    lappend ::reset_tree_nets $net
    set input [$buffer findITerm A]
    return [list {*}[reset_xy $input] $input]
}

# Instances that a net reaches through buffers
proc reset_readers {net} {
    set readers [lmap iterm [lindex [reset_walk $net] 0] {[$iterm getInst] getName}]
    return [lsort -unique $readers]
}

# The tree below root_net, whose driver stands at source. A reset_sync's
# output net is held as well. A port's net is left free, because the
# clock tree stage puts the port's own buffer on it.
proc build_reset_tree {name root_net source hold_root} {
    set ::reset_tree_source $source
    lassign [reset_collect_sinks $root_net] sinks removed
    set prefix reset_[string trimleft $name u_]

    # A partition's pin gets a buffer of its own just outside it, so the
    # top's wire into the partition stays short. Logic that reads the reset
    # (the clock gates' enables, and at a port the synchronizer's bypass)
    # hangs off the root, because in func the released reset must reach it
    # within one core period of the synchronizer, which the depth of the
    # tree does not leave beside the root clock gates.
    set nodes {}
    set logic {}
    set pins {}
    foreach iterm $sinks {
        lassign [reset_xy $iterm] x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [[$iterm getInst] getBBox]
            set y [expr {$y <= [$box yMin] + [micron 1] ? [$box yMin] - [micron 4] : $y}]
            set buffer [reset_buffer ${prefix}_pin_[incr ::reset_tree_count] $x $y]
            set net [reset_output_net $buffer]
            reset_attach $iterm $net
            set input [$buffer findITerm A]
            lappend pins [list {*}[reset_xy $input] $input]
        } elseif {[[$iterm getMTerm] getName] ne "RESET_B"} {
            lappend logic [list $x $y $iterm]
        } else {
            lappend nodes [list $x $y $iterm]
        }
    }

    # The partitions' pins hang off the root on a spine of their own, from
    # the nearest pin to the farthest, with a buffer beside each pin that
    # drives the pin's buffer and the next stretch. The far partitions then
    # take the reset along one straight run rather than through the
    # registers' levels.
    set spine {}
    foreach pin [lsort -integer -decreasing -index 0 [lmap pin $pins {list [reset_manhattan $source $pin] $pin}]] {
        set pin [lindex $pin 1]
        if {[llength $spine] == 0} {
            set spine [list $pin]
        } else {
            set spine [list [reset_level_buffer ${prefix}_spine [concat [list $pin] $spine] [lrange $pin 0 1]]]
        }
    }

    # Levels of buffers at the cluster centres
    # Each level reaches twice as far as the one below, and a node that is
    # alone in its cluster goes up a level as it is. Sinks that lie together
    # far from the source get one more buffer at their centre, so that one
    # branch runs out to them. Where the last level and the logic are more
    # than the root can drive, that buffer stands at the source instead, so
    # that no branch runs out to a far centre and back.
    set level 0
    set limit [micron $::reset_tree_span]
    while {[llength $nodes] > 1} {
        set clusters [reset_clusters $nodes $::reset_tree_fanout $limit]
        set limit [expr {2 * $limit}]
        if {[llength $clusters] == 1} {
            break
        }
        if {[llength $clusters] == [llength $nodes]} {
            continue
        }
        incr level
        set next {}
        foreach cluster $clusters {
            if {[llength $cluster] == 1} {
                lappend next [lindex $cluster 0]
            } else {
                lappend next [reset_level_buffer ${prefix}_$level $cluster]
            }
        }
        set nodes $next
    }
    if {[llength $nodes] > 1} {
        set distance [reset_manhattan $source [reset_centre $nodes]]
        if {$distance > [micron $::reset_tree_span] && [reset_spread $nodes] < $distance} {
            incr level
            set nodes [list [reset_level_buffer ${prefix}_$level $nodes]]
        } elseif {[llength $nodes] + [llength $logic] + [llength $spine] > $::reset_tree_fanout} {
            incr level
            set nodes [list [reset_level_buffer ${prefix}_$level $nodes $source]]
        }
    }
    set room [expr {$::reset_tree_fanout - [llength $nodes] - [llength $spine]}]
    if {[llength $logic] > $room} {
        set groups {}
        foreach cluster [reset_clusters $logic $room Inf] {
            lappend groups [reset_level_buffer ${prefix}_logic $cluster]
        }
        set logic $groups
    }
    set nodes [concat $nodes $logic $spine]

    # Root buffer at the source, so that the driver sees one short wire
    set root [reset_buffer ${prefix}_root {*}$source]
    reset_attach [$root findITerm A] $root_net
    set net [reset_output_net $root]
    foreach node $nodes {
        reset_attach [lindex $node 2] $net
    }

    set repeaters 0
    foreach net [concat $::reset_tree_nets [list $net]] {
        incr repeaters [reset_repeat $net $prefix]
    }
    if {$hold_root} {
        lappend ::reset_tree_made $root_net
    }
    foreach object $::reset_tree_made {
        $object setDoNotTouch 1
    }
    set ::reset_tree_made {}
    puts [format "RESET %s: %d sinks, %d levels, %d buffers, %d pin buffers, %d repeaters, %d old buffers removed" \
        $name [llength $sinks] [expr {$level + 1}] [expr {[llength $::reset_tree_nets] + 1}] [llength $pins] $repeaters \
        $removed]
    set ::reset_tree_nets {}
}

set reset_tree_count 0
set reset_tree_made {}
set reset_tree_nets {}
set reset_tree_rows [reset_rows]
foreach sync $reset_tree_synchronizers {
    set net [reset_sync_net $sync]
    build_reset_tree $sync $net [reset_xy [reset_output_on $net]] 1
}

# A gate that reads every reset port gives the reset of logic that either
# reset clears (the freeze handshake at the top). Its output is a reset
# net like the synchronizers', and it is found, through the buffers that
# placement may have put after the ports, before the ports' own trees take
# its inputs.
set either {}
if {[llength $reset_tree_ports] > 1} {
    set common {}
    foreach port $reset_tree_ports {
        set readers [reset_readers [[$block findBTerm $port] getNet]]
        set common [expr {[llength $common] == 0 ? $readers : [lmap name $common {expr {$name in $readers ? $name : [continue]}}]}]
    }
    foreach name $common {
        lappend either [reset_output [$block findInst $name]]
    }
}
foreach driver $either {
    build_reset_tree either_[string trim [[$driver getInst] getName] _] [$driver getNet] [reset_xy $driver] 1
}

foreach port $reset_tree_ports {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    build_reset_tree $port [$bterm getNet] [list $x $y] 0
}
