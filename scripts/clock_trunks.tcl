# Clock trunks of a routed level: layer and width of every wire from the root gates to the partitions' clk
# pins (top), or from the clk pin to the first clock gates (partition)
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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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
set trunk_nets {}
set failures 0
if {$level eq "top"} {
    # Back from each partition's clk pin through buffers to its root gate
    set blocks 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm clk]
        if {[kind $inst] ne "block" || $clock_pin eq "NULL"} {
            continue
        }
        incr blocks
        set net [$clock_pin getNet]
        set root ""
        while {$net ne "NULL" && [llength $trunk_nets] < 10000} {
            lappend trunk_nets $net
            set source [driver $net]
            if {$source eq "" || [kind [$source getInst]] ni {gate buffer}} {
                break
            }
            if {[kind [$source getInst]] eq "gate"} {
                set root [[$source getInst] getName]
                break
            }
            set net [[[$source getInst] findITerm A] getNet]
        }
        if {$root eq ""} {
            puts "FAIL clock_trunks: no clock gate drives [$inst getName]/clk"
            incr failures
        } else {
            puts "trunk from $root to [$inst getName]/clk"
        }
    }
    if {$blocks == 0} {
        puts "FAIL clock_trunks: no block with a clk pin in $::env(TRUNK_DEF)"
        exit 1
    }
} else {
    # On from the clk pin through buffers to every clock gate, keeping the nets that lead to one
    proc reaches_gate {net depth} {
        global trunk_nets gates
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[kind $inst] eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates [$inst getName]
                set found 1
            } elseif {[kind $inst] eq "buffer" && $depth < 64} {
                set next [output_net $inst]
                if {$next ne "NULL" && [reaches_gate $next [expr {$depth + 1}]]} {
                    set found 1
                }
            }
        }
        if {$found} {
            lappend trunk_nets $net
        }
        return $found
    }
    set gates {}
    set pin [$block findBTerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![reaches_gate [$pin getNet] 0]} {
        puts "FAIL clock_trunks: no clock gate is reached from the clk pin of $::env(TRUNK_DEF)"
        exit 1
    }
    puts "trunk from clk to [llength $gates] clock gates"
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
