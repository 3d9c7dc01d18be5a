# Clock trunks of a routed level: layer and width of every wire of both clocks' trunks
# The core clock's trunk runs from the clk port through the root buffer and each partition's root
# gate to u_partN/clk, and on inside the partition from clk to its first clock gates. The ring
# clock's runs from the ring_clk port to each u_partN/ring_clk, and on inside the partition from
# ring_clk to the first clock gates that it reaches (u_gate_ring).
# Branches off a trunk to ungated registers, and the top's free and band trunks, are tree.
set check_name clock_trunks
source [file join [file dirname [info script]] trunk_layout.tcl]
set access [expr {round($access_um * $dbu)}]

set trunk_nets {}
set failures 0
foreach {port end_pin} $clocks {
    set nets [follow_trunk $port]
    if {[llength $nets] == 0} {
        puts "FAIL clock_trunks: no trunk leads from the $port port of $::env(TRUNK_DEF)"
        exit 1
    }
    lappend trunk_nets {*}$nets
    if {$level eq "top"} {
        set blocks 0
        foreach inst [$block getInsts] {
            if {[kind $inst] ne "block" || [$inst findITerm $end_pin] eq "NULL"} {
                continue
            }
            incr blocks
            if {"[$inst getName]/$end_pin" ni $ends} {
                puts "FAIL clock_trunks: no trunk leads from the $port port to [$inst getName]/$end_pin"
                incr failures
            }
        }
        if {$blocks == 0} {
            puts "FAIL clock_trunks: no block with a $end_pin pin in $::env(TRUNK_DEF)"
            exit 1
        }
        puts "trunk from the $port port to [llength $ends] partition pins over [llength $nets] nets"
    } else {
        puts "trunk from the $port port to [llength $ends] clock gates over [llength $nets] nets"
    }
}
set trunk_nets [lsort -unique $trunk_nets]

# Wires of each trunk net
proc near_pin {net shape} {
    global access
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
        if {[$shape xMin] >= [$box xMin] - $access && [$shape xMax] <= [$box xMax] + $access
            && [$shape yMin] >= [$box yMin] - $access && [$shape yMax] <= [$box yMax] + $access} {
            return 1
        }
    }
    return 0
}

set reported 0
set low_um 0.0
set narrow_um 0.0
set trunk_um 0.0
set access_total 0.0
set narrowest ""
foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL clock_trunks: [$net getName] is not routed"
        incr failures
        continue
    }
    foreach_segment $net shape {
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {(max([$shape getDX], [$shape getDY]) - $width) / double($dbu)}]
        set trunk_um [expr {$trunk_um + $length}]
        set problem ""
        if {[near_pin $net $shape]} {
            set access_total [expr {$access_total + $length}]
        } elseif {[$layer getRoutingLevel] < $lowest_level} {
            set problem "below $lowest_layer"
            set low_um [expr {$low_um + $length}]
        } else {
            set ratio [expr {double($width) / [$layer getWidth]}]
            if {$narrowest eq "" || $ratio < [lindex $narrowest 0]} {
                set narrowest [list $ratio [$layer getName] [$net getName]]
            }
            if {$ratio < $width_factor - 1e-6} {
                set problem [format "%.2f um wide, %.1f times the minimum" [expr {$width / double($dbu)}] $ratio]
                set narrow_um [expr {$narrow_um + $length}]
            }
        }
        if {$problem ne ""} {
            incr failures
            incr reported
            if {$reported <= 20} {
                puts [format "  %s: %.2f um on %s at (%.2f, %.2f) to (%.2f, %.2f), %s" [$net getName] $length [$layer getName] \
                    [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
                    [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}] $problem]
            }
        }
    }
}

set detail [format "%d nets, %.1f um of trunk and %.1f um of pin access, %.1f um below %s, %.1f um under %.0f times the minimum width" \
    [llength $trunk_nets] [expr {$trunk_um - $access_total}] $access_total $low_um $lowest_layer $narrow_um $width_factor]
if {$narrowest ne ""} {
    append detail [format ", narrowest %.1f times on %s (%s)" {*}$narrowest]
}
if {$failures > 0} {
    puts "FAIL clock_trunks: $detail"
    exit 1
}
puts "PASS clock_trunks: $detail"
