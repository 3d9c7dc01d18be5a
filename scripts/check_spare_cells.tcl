# Spare cells of a level against the floorplan's map, read from its DEF in OpenROAD
source scripts/read_layout.tcl
set level $::env(FLOW_LEVEL)
source flow/${level}_settings.tcl
set map_file $::env(SPARE_MAP)
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set max_tie_loads 8
set tie_masters {sg13g2_tielo lo sg13g2_tiehi hi}
set def_orient {R0 N R180 S R90 W R270 E MY FN MX FS MYR90 FE MXR90 FW}
set header "island,instance,master,x_um,y_um,orient"

foreach path [concat [list $::env(FLOW_DEF) $map_file] [expr {$used_file eq "" ? {} : [list $used_file]}]] {
    if {![file readable $path]} {
        puts "FAIL spare_cells: cannot read $path"
        exit 1
    }
}

set failures 0
proc fault {rule detail} {
    puts "FAIL $rule: $detail"
    incr ::failures
}

# Map
set stream [open $map_file]
set line_number 1
if {[gets $stream line] < 0 || [string trimright $line "\r"] ne $header} {
    puts "FAIL spare_map: $map_file must begin with the line $header"
    exit 1
}
set map [dict create]
while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split [string trimright $line "\r"] ,]
    lassign $fields island name master x_um y_um orient
    if {[llength $fields] != 6
        || ![regexp {^r[0-9]{2}c[0-9]{2}$} $island]
        || ![regexp "^spare_${island}_\[A-Za-z0-9\]+_\[0-9\]+\$" $name]
        || ![regexp {^-?[0-9]+\.[0-9]{3}$} $x_um] || ![regexp {^-?[0-9]+\.[0-9]{3}$} $y_um]
        || $orient ni [dict values $def_orient]} {
        puts "FAIL spare_map: unparsed line $line_number of $map_file: $line"
        exit 1
    }
    if {[dict exists $map $name]} {
        puts "FAIL spare_map: $name twice in $map_file, again on line $line_number"
        exit 1
    }
    dict set map $name [list $island $master $x_um $y_um $orient]
}
close $stream

# Instances used by an ECO
set used {}
if {$used_file ne ""} {
    set stream [open $used_file]
    while {[gets $stream line] >= 0} {
        set name [string trim $line]
        if {$name ne ""} {
            lappend used $name
        }
    }
    close $stream
}

# Layout
set block [read_level_def $::env(FLOW_DEF)]
set dbu [$block getDbUnitsPerMicron]
puts "spare cells of [$block getName] in $::env(FLOW_DEF), map $map_file, used list [expr {$used_file eq {} ? {none} : $used_file}]"

# Spares in the DEF
# island and kind of each spare by name, and the tie polarity of each tie cell
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(r[0-9]{2}c[0-9]{2})_([A-Za-z0-9]+)_([0-9]+)$} $name -> island kind index]} {
        fault spare_name "$name does not read as spare_rNNcNN_KIND_INDEX"
        continue
    }
    set master [[$inst getMaster] getName]
    set polarity [expr {[dict exists $tie_masters $master] ? [dict get $tie_masters $master] : ""}]
    if {($polarity ne "" || $kind in {tielo tiehi}) && $kind ne "tie$polarity"} {
        fault spare_name "$name is a $master"
    }
    dict set spares $name [list $inst $island $polarity $index]
}
if {[dict size $spares] == 0} {
    puts "FAIL spare_cells: no spare_ instance in $::env(FLOW_DEF)"
    exit 1
}
foreach name $used {
    if {![dict exists $spares $name]} {
        fault spare_used "$name of $used_file is no spare cell of the DEF"
    }
}
set used [lmap name $used {expr {[dict exists $spares $name] ? $name : [continue]}}]

# Place and map
dict for {name entry} $map {
    if {![dict exists $spares $name]} {
        fault spare_map "$name is in the map but not in the DEF"
    }
}
dict for {name spare} $spares {
    lassign $spare inst island
    if {![dict exists $map $name]} {
        fault spare_map "$name is in the DEF but not in the map"
        continue
    }
    lassign [dict get $map $name] map_island map_master map_x map_y map_orient
    set master [[$inst getMaster] getName]
    if {$master ne $map_master} {
        fault spare_map "$name is a $master, the map says $map_master"
    }
    lassign [$inst getLocation] x y
    set place [format "(%.3f, %.3f) %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [dict get $def_orient [$inst getOrient]]]
    if {$place ne "($map_x, $map_y) $map_orient"} {
        fault spare_place "$name at $place, the map says ($map_x, $map_y) $map_orient"
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED FIXED}} {
        fault spare_status "$name is $status, not FIRM, LOCKED or FIXED"
    }
}

# Drivers of a net: output pins and input ports
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
            lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}

# Inputs, outputs and supplies
set notes [dict create]
dict for {name spare} $spares {
    lassign $spare inst island polarity
    set is_used [expr {$name in $used}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fault spare_supply "$pin is not on a $type net"
            }
            continue
        }
        set direction [$mterm getIoType]
        if {$direction eq "OUTPUT"} {
            if {$polarity ne "" || $net eq "NULL"} {
                continue
            }
            if {$is_used} {
                dict lappend notes $name "[$mterm getName] drives [$net getName]"
            } else {
                fault spare_output "$pin drives [$net getName]"
            }
            continue
        }
        if {$direction ne "INPUT"} {
            fault spare_input "$pin is a signal pin of direction $direction"
            continue
        }
        if {$net eq "NULL"} {
            fault spare_input "$pin is unconnected"
            continue
        }
        set net_drivers [drivers $net]
        set tie ""
        if {[llength $net_drivers] == 1} {
            set driver [lindex [split [lindex $net_drivers 0] /] 0]
            if {[dict exists $spares $driver] && [lindex [dict get $spares $driver] 2] ne ""} {
                set tie $driver
            }
        }
        if {$tie ne "" && [lindex [dict get $spares $tie] 1] eq $island} {
            if {$is_used} {
                dict lappend notes $name "[$mterm getName] tied by $tie"
            }
        } elseif {$tie ne ""} {
            fault spare_input "$pin is tied by $tie of another island"
        } elseif {$is_used} {
            dict lappend notes $name "[$mterm getName] on [$net getName]"
        } else {
            fault spare_input "$pin is on [$net getName], driven by [join [lsort $net_drivers] {, }], not by a tie cell of $island"
        }
    }
}

# Tie cells and their loads
set tie_loads [dict create]
dict for {name spare} $spares {
    lassign $spare inst island polarity index
    if {$polarity eq ""} {
        continue
    }
    set is_used [expr {$name in $used}]
    dict set tie_loads $name 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set net_name [$net getName]
        set loads 0
        set others {}
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} {
                continue
            }
            set load_name [[$load getInst] getName]
            set load_pin "$load_name/[[$load getMTerm] getName]"
            if {[[$load getMTerm] getIoType] ne "INPUT"} {
                lappend others "the [[$load getMTerm] getIoType] pin $load_pin"
            } elseif {![dict exists $spares $load_name]} {
                lappend others "the design pin $load_pin"
            } elseif {[lindex [dict get $spares $load_name] 1] ne $island} {
                lappend others "$load_pin of another island"
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            lappend others "the port [$bterm getName]"
        }
        dict set tie_loads $name $loads
        if {$is_used} {
            dict lappend notes $name "[[$iterm getMTerm] getName] drives $net_name"
            continue
        }
        if {[llength $others] > 0} {
            fault spare_tie "$name on $net_name also drives [join $others {, }]"
        }
        if {$loads > $max_tie_loads} {
            fault spare_tie "$name on $net_name drives $loads spare inputs, at most $max_tie_loads"
        }
        if {$net_name ne "spare_${island}_${polarity}_$index"} {
            fault spare_tie "$name drives $net_name, which must be named spare_${island}_${polarity}_$index"
        }
    }
}

# Islands
set islands [dict create]
dict for {name spare} $spares {
    dict lappend islands [lindex $spare 1] $name
}
puts ""
puts [format "%-8s %-22s %5s %5s  %s" island "origin (um)" cells "ties" "cells by master"]
foreach island [lsort [dict keys $islands]] {
    set x_min ""
    set y_min ""
    set masters [dict create]
    set ties {}
    foreach name [dict get $islands $island] {
        lassign [dict get $spares $name] inst
        lassign [$inst getLocation] x y
        set x_min [expr {$x_min eq "" ? $x : min($x_min, $x)}]
        set y_min [expr {$y_min eq "" ? $y : min($y_min, $y)}]
        dict incr masters [[$inst getMaster] getName]
        if {[dict exists $tie_loads $name]} {
            lappend ties $name
        }
    }
    set listing {}
    foreach master [lsort [dict keys $masters]] {
        lappend listing "[dict get $masters $master] $master"
    }
    puts [format "%-8s %-22s %5d %5d  %s" $island \
        [format "(%.3f, %.3f)" [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}]] \
        [llength [dict get $islands $island]] [llength $ties] [join $listing {, }]]
}
puts ""
foreach name [lsort [dict keys $tie_loads]] {
    puts "tie $name: [dict get $tie_loads $name] of at most $max_tie_loads spare inputs"
}
foreach name [lsort $used] {
    if {[dict exists $notes $name]} {
        puts "used $name: [join [dict get $notes $name] {, }]"
    }
}

# Reach
# Every logic cell must have an island's centre within the reach, which
# allows for the island's own spread round the point that the flow chose.
set reach [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 160.0}]
set grid [expr {round(200.0 * $dbu)}]
set centres {}
dict for {island names} $islands {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
        set box [[lindex [dict get $spares $name] 0] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}] $island]
    lappend centres $centre
    lappend near([expr {int([lindex $centre 0] / $grid)}],[expr {int([lindex $centre 1] / $grid)}]) $centre
}
set worst 0.0
set worst_cell ""
set beyond 0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]
        || [$master getName] eq "sg13g2_antennanp"} {
        continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set candidates {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {int($x / $grid) + $dx}],[expr {int($y / $grid) + $dy}]
            if {[info exists near($key)]} {
                lappend candidates {*}$near($key)
            }
        }
    }
    set distance Inf
    foreach centre [expr {[llength $candidates] > 0 ? $candidates : $centres}] {
        set distance [expr {min($distance, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu)}]
    }
    if {$distance > 200.0} {
        foreach centre $centres {
            set distance [expr {min($distance, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu)}]
        }
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
    }
    if {$distance > $reach} {
        incr beyond
        if {$beyond <= 5} {
            puts [format "  %s (%s) is %.1f um from the nearest island" [$inst getName] [$master getName] $distance]
        }
    }
}
if {$beyond > 0} {
    fault spare_reach [format "%d of %d logic cells lie more than %.0f um from an island's centre, the farthest %.1f um" \
        $beyond $logic_cells $reach $worst]
} else {
    puts [format "reach: every one of %d logic cells within %.1f um of an island's centre (%s), at most %.0f allowed" \
        $logic_cells $worst $worst_cell $reach]
}

set summary "[dict size $islands] islands, [dict size $spares] spare cells, [llength $used] used by an ECO"
if {$failures > 0} {
    puts "FAIL spare_cells: $failures [expr {$failures == 1 ? {fault} : {faults}}] in $summary"
    exit 1
}
puts "PASS spare_cells: $summary, every input of an unused spare tied in its own island and no unused output connected"
