# Pin access of every clock trunk pin of a routed level
# A trunk net is one with the clock_trunk rule, and a pin's clock is the port whose trunk the trunk
# check follows through it (none for the free and band trunks and the ring clock's own tree). Each
# wire below the trunk's lowest layer or under its width is put to the pin that it lies closest to,
# and the pin's margin is the access allowance less the farthest such wire reaches beyond the pin's box.
# A pin reached by vias and full trunk wires alone keeps the whole allowance.
set check_name trunk_pin_access
source [file join [file dirname [info script]] trunk_layout.tcl]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# How far a shape reaches beyond a box
proc reach {shape box} {
    return [expr {max(0, [$box xMin] - [$shape xMin], [$shape xMax] - [$box xMax],
        [$box yMin] - [$shape yMin], [$shape yMax] - [$box yMax])}]
}

set clock_of [dict create]
foreach port [dict keys $clocks] {
    foreach net [follow_trunk $port] {
        dict set clock_of [$net getName] $port
    }
}

set rows {}
set nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        continue
    }
    incr nets
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox] \
            [[[$iterm getInst] getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName] [$bterm getBBox] port]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL trunk_pin_access: [$net getName] is not routed"
        exit 1
    }
    set access [dict create]
    foreach pin $pins {
        dict set access [lindex $pin 0] [list 0 0.0 {}]
    }
    foreach_segment $net shape {
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        if {[$layer getRoutingLevel] >= $lowest_level && $width >= $width_factor * [$layer getWidth] - 1} {
            continue
        }
        set nearest ""
        foreach pin $pins {
            set distance [reach $shape [lindex $pin 1]]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list [lindex $pin 0] $distance]
            }
        }
        lassign $nearest name distance
        lassign [dict get $access $name] farthest longest where
        set length [um [expr {max([$shape getDX], [$shape getDY]) - $width}]]
        if {$distance >= $farthest} {
            set farthest $distance
            set where [format "%s (%.2f, %.2f) to (%.2f, %.2f)" [$layer getName] [um [$shape xMin]] \
                [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
        dict set access $name [list $farthest [expr {max($longest, $length)}] $where]
    }
    foreach pin $pins {
        lassign $pin name box master
        lassign [dict get $access $name] farthest longest where
        set clock -
        if {[dict exists $clock_of [$net getName]]} {
            set clock [dict get $clock_of [$net getName]]
        }
        lappend rows [list [expr {$access_um - [um $farthest]}] $clock [$net getName] $name $master $longest $where]
    }
}

if {$nets == 0} {
    puts "FAIL trunk_pin_access: no net with the clock_trunk rule in $::env(TRUNK_DEF)"
    exit 1
}
set rows [lsort -real -index 0 $rows]
set out [open $::env(TRUNK_PIN_REPORT) w]
puts $out "margin_um,clock,net,pin,cell,longest_low_or_narrow_um,farthest_wire"
foreach row $rows {
    lassign $row margin clock net pin master longest where
    puts $out [format "%.3f,%s,%s,%s,%s,%.3f,%s" $margin $clock $net $pin $master $longest $where]
}
close $out
puts [format "trunk pin access: %d nets, %d pins, smallest margin %.3f um at %s" $nets [llength $rows] \
    [lindex $rows 0 0] [lindex $rows 0 3]]
foreach port [concat [dict keys $clocks] -] {
    foreach row $rows {
        if {[lindex $row 1] eq $port} {
            puts [format "trunk pin access of %s: smallest margin %.3f um at %s" \
                [expr {$port eq "-" ? "the other trunk nets" : "the $port trunk"}] [lindex $row 0] [lindex $row 3]]
            break
        }
    }
}
