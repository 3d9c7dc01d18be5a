# Antenna diodes at the partitions' edges
# The top's wires end on gates inside the partitions and on the top's own
# gates that a partition drives, where the partition's abstract cannot show
# which of its shapes join the gate to a diffusion. Every such net that runs
# further than diode_least_span gets a diode beside each of these gates.
source flow/load.tcl

set diode_master ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster $antenna_diode]] ne "NULL"} {
        set diode_master $found
    }
}
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
    }
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

# Rows as boxes, to tell whether a pin has a row within reach
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc row_near {x y} {
    set reach [micron $::diode_reach]
    foreach box $::row_boxes {
        lassign $box x_low y_low x_high y_high
        set dx [expr {max(0, max($x_low - $x, $x - $x_high))}]
        set dy [expr {max(0, max($y_low - $y, $y - $y_high))}]
        if {$dx + $dy <= $reach} {
            return 1
        }
    }
    return 0
}

# The diode stands at the gate's pin, or beside the nearest placed cell of
# the net where no row lies within reach of a partition's pin (the north
# edge, whose nets reach the band through a port buffer in a gap).
proc place_diode {net iterm} {
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] isBlock] && ![row_near $x $y]} {
        set best ""
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                continue
            }
            lassign [$other getAvgXY] found other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set place [list $other_x $other_y]
            }
        }
        if {$best eq ""} {
            return 0
        }
        lassign $place x y
    }
    set name "block_diode_[incr ::diodes]"
    set inst [odb::dbInst_create $::block $::diode_master $name]
    [$inst findITerm $::diode_pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}

set diodes 0
set inputs 0
set driven 0
foreach part [instances_of sos_part] {
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]
            || [net_span $net] < $diode_least_span} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            incr inputs [place_diode $net $iterm]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    incr driven [place_diode $net $load]
                }
            }
        }
    }
}
puts "DIODES $inputs at partition inputs and $driven at gates that partitions drive"

global_connect
detailed_placement
check_placement

report_stage block_diodes
write_stage
