# Clock trunks of a routed level: layer and width of every wire of both clocks' trunks
# The core clock's trunk runs from the clk port through the root buffer and each partition's root
# gate to u_partN/clk, and on inside the partition from clk to its first clock gates. The ring
# clock's runs from the ring_clk port to each u_partN/ring_clk, and on inside the partition from
# ring_clk to the first clock gates that it reaches (u_gate_ring).
set level $::env(TRUNK_LEVEL)
set check_name clock_trunks
source [file join [file dirname [info script]] trunk_layout.tcl]
set access [expr {round($access_um * $dbu)}]

proc kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    set name [$master getName]
    if {[regexp {^sg13g2_s?lgcp_} $name]} {
        return gate
    }
    if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        return buffer
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Trunk nets
# A net is trunk when it leads through buffers (and, at the top, through the
# root gates) to one of the clock's ends: a partition's clk or ring_clk pin
# at the top, the first clock gates of the clock inside the partition. The
# branches to ungated registers and the top's own gated trees lead to no end
# and are tree.
proc leads_to_end {net depth} {
    global trunk_nets ends end_pin through_gates
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set next "NULL"
        switch [kind $inst] {
            block {
                if {$pin eq $end_pin} {
                    lappend ends "[$inst getName]/$pin"
                    set found 1
                }
            }
            gate {
                if {$pin ne "CLK"} {
                    continue
                }
                if {$through_gates} {
                    set next [output_net $inst]
                } else {
                    lappend ends [$inst getName]
                    set found 1
                }
            }
            buffer {
                set next [output_net $inst]
            }
        }
        if {$next ne "NULL" && $depth < 256 && [leads_to_end $next [expr {$depth + 1}]]} {
            set found 1
        }
    }
    if {$found} {
        lappend trunk_nets $net
    }
    return $found
}

set trunk_nets {}
set failures 0
if {$level eq "top"} {
    set through_gates 1
    set clocks {clk clk ring_clk ring_clk}
} else {
    set through_gates 0
    set clocks {clk {} ring_clk {}}
}
foreach {port end_pin} $clocks {
    set ends {}
    set before [llength $trunk_nets]
    set pin [$block findBTerm $port]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![leads_to_end [$pin getNet] 0]} {
        puts "FAIL clock_trunks: no trunk leads from the $port port of $::env(TRUNK_DEF)"
        exit 1
    }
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
        puts "trunk from the $port port to [llength $ends] partition pins over [expr {[llength $trunk_nets] - $before}] nets"
    } else {
        puts "trunk from the $port port to [llength $ends] clock gates over [expr {[llength $trunk_nets] - $before}] nets"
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
