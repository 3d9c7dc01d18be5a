# Clock procedures of the clock tree stages and the clock report

# Locations
proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# A cell's input pin and output net
proc input_pin {inst} {
    return [get_pins -of_objects $inst -filter "direction == input"]
}

proc output_net {inst} {
    return [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
}

# Sinks of a clock net
# The search follows the net through buffers and inverters and stops at
# every other input pin. With kind all it keeps each of them, with cells it
# leaves out the pins of hard blocks (SRAMs and partitions), and with
# registers it keeps flip-flop pins alone.
proc clock_sinks {net {kind all}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} {
                        lappend nets [$output getNet]
                    }
                }
                continue
            }
            switch $kind {
                all {
                    set keep 1
                }
                cells {
                    set keep [expr {![$master isBlock]}]
                }
                registers {
                    set keep [regexp {^sg13g2_s?df} [$master getName]]
                }
                default {
                    error "clock_sinks: unknown kind $kind"
                }
            }
            if {$keep} {
                lappend sinks [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $sinks
}

# Clock arrival at a pin, midway between early and late, at one corner
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no rising $clock arrival at [get_full_name $pin]"
}

proc mean_arrival {pins corner clock} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner $clock]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Held trunk cells
# A trunk cell that must stand at one spot is put on the free site nearest
# to it, in the row that spans its x and lies closest to its y, and set FIRM,
# so that legalization moves the other cells out of its way. A site is free
# when no fixed cell, hard placement blockage, fence or earlier held cell
# covers it. The fences count even while a stage has them open, because a
# held cell across a fence's edge can be neither in its group nor outside.
proc held_boxes {} {
    if {![info exists ::held_boxes]} {
        set ::held_boxes {}
        foreach inst [$::block getInsts] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
                set box [$inst getBBox]
                lappend ::held_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach blockage [$::block getBlockages] {
            if {![$blockage isSoft]} {
                set box [$blockage getBBox]
                lappend ::held_boxes [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[info exists ::fences]} {
            foreach fence $::fences {
                foreach box [lindex $fence 3] {
                    lappend ::held_boxes [list {} {*}$box]
                }
            }
        }
        foreach region [$::block getRegions] {
            foreach box [$region getBoundaries] {
                lappend ::held_boxes [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $::held_boxes
}

proc site_free {name x_low y_low x_high y_high} {
    foreach held [held_boxes] {
        lassign $held owner held_x_low held_y_low held_x_high held_y_high
        if {$owner ne $name && $x_low < $held_x_high && $x_high > $held_x_low
            && $y_low < $held_y_high && $y_high > $held_y_low} {
            return 0
        }
    }
    return 1
}

proc row_near {x y width} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {max(0, [$box yMin] - $y, $y - [$box yMax] + 1)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    return [lindex $best 1]
}

proc hold_at {inst x y} {
    set name [$inst getName]
    set width [[$inst getMaster] getWidth]
    set target [micron $x]
    set row [row_near $target [micron $y] $width]
    if {$row eq ""} {
        error "no row for $name at ($x, $y)"
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {round(double($target - [$box xMin]) / $site)}]
    set last [expr {[$row getSiteCount] - $width / $site}]
    for {set step 0} {$step <= $last} {incr step} {
        foreach index [lsort -unique [list [expr {$first + $step}] [expr {$first - $step}]]] {
            set x_low [expr {[$box xMin] + $index * $site}]
            if {$index < 0 || $index > $last || ![site_free $name $x_low [$box yMin] [expr {$x_low + $width}] [$box yMax]]} {
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x_low [$box yMin]
            $inst setPlacementStatus FIRM
            lappend ::held_boxes [list $name $x_low [$box yMin] [expr {$x_low + $width}] [$box yMax]]
            return [list [expr {double($x_low) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
        }
    }
    error "no free site for $name in the row at [expr {double([$box yMin]) / $::dbu}]"
}

# The same, with one of the cell's pins at x. Where the pin has upright
# fingers, the one nearest its middle is put at x, so that the router finds
# a way into the pin right there and the drop needs no jog. With a jog the
# router tapered the trunk to default width 2.5 um before the pin.
proc hold_pin {iterm x y} {
    set box [[$iterm getMTerm] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set offset ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
            if {[$shape getDY] > [$shape getDX] && ($offset eq "" || abs($centre - $middle) < abs($offset - $middle))} {
                set offset $centre
            }
        }
    }
    if {$offset eq ""} {
        set offset $middle
    }
    set offset [expr {$offset / $::dbu}]
    set inst [$iterm getInst]
    set where [hold_at $inst [expr {$x - $offset}] $y]
    set miss [expr {abs([lindex $where 0] + $offset - $x)}]
    if {$miss > 0.5} {
        puts [format "CLOCK %s/%s held %.2f um off its spot" [$inst getName] [[$iterm getMTerm] getName] $miss]
    }
    return $where
}

# Routing layer under the trunk's lowest
proc layer_below_trunk {} {
    set tech [$::block getTech]
    set lowest [$tech findLayer [lindex [split $::trunk_layers -] 0]]
    return [$tech findRoutingLayer [expr {[$lowest getRoutingLevel] - 1}]]
}

# Clear column under a pin
# The router took Metal2 as often as Metal4 for a straight drop from a pin to
# the trunk cell held under it, since both cost the same vias. Blocking the
# layer under the trunk's lowest in a 6 um column over the drop, as wide as
# a trunk buffer's output pin with a track to spare, leaves it the trunk's
# own vertical layer.
proc clear_column {x y_low y_high} {
    odb::dbObstruction_create $::block [layer_below_trunk] [micron [expr {$x - 3.0}]] [micron $y_low] \
        [micron [expr {$x + 3.0}]] [micron $y_high]
}

# Metal2 ring round a held cell's input pin
# Metal2 is blocked inside the cell all round the pin, a trunk spacing off
# it, so the trunk can reach the pin by vias alone. Without the ring the
# router landed the drop two tracks off the pin where the cell's own output
# or a signal wire held the Metal3 tracks over it, and ran 2.1 um of Metal2
# from there. Blocking only above and below the pin was not enough, because
# the router then came in sideways from the neighbouring cell. The ring
# keeps off the supply rails at the cell's edges, where the grid's via
# stacks have Metal2.
proc clear_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[info exists ::cleared_pins] && $name in $::cleared_pins} {
        return
    }
    lappend ::cleared_pins $name
    set below [layer_below_trunk]
    set gap [expr {round([$below getSpacing] * $::trunk_width_factor)}]
    set pin [$iterm getBBox]
    set cell [[$iterm getInst] getBBox]
    set x_low [expr {max([$cell xMin], [$pin xMin] - 2 * $gap)}]
    set x_high [expr {min([$cell xMax], [$pin xMax] + 2 * $gap)}]
    set hole_x_low [expr {[$pin xMin] - $gap}]
    set hole_x_high [expr {[$pin xMax] + $gap}]
    set hole_y_low [expr {[$pin yMin] - $gap}]
    set hole_y_high [expr {[$pin yMax] + $gap}]
    foreach box [list \
            [list $x_low [expr {[$cell yMin] + $gap}] $x_high $hole_y_low] \
            [list $x_low $hole_y_high $x_high [expr {[$cell yMax] - $gap}]] \
            [list $x_low $hole_y_low $hole_x_low $hole_y_high] \
            [list $hole_x_high $hole_y_low $x_high $hole_y_high]] {
        lassign $box box_x_low box_y_low box_x_high box_y_high
        if {$box_x_high > $box_x_low && $box_y_high > $box_y_low} {
            odb::dbObstruction_create $::block $below {*}$box
        }
    }
}

# Every trunk buffer's input
# A trunk buffer that no rule held had no ring, and where the signal wires
# of a routing channel held the Metal3 tracks over its input pin the router
# landed the trunk's via on the nearest free track, a row edge 2 um off, and
# ran Metal2 up to the pin. Every trunk buffer on a trunk net is now held
# where it stands, off fences, and its input gets the ring once the other
# cells are legalized round it. The balance buffers are left out, since
# in their small cells the ring made the router taper the whole hop from the
# buffer before to default width.
proc clear_trunk_inputs {} {
    set inputs {}
    foreach net [$::block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $::trunk_buffer} {
                lappend inputs $iterm
            }
        }
    }
    foreach iterm $inputs {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            lassign [$inst getLocation] x y
            hold_at $inst [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
        }
    }
    detailed_placement
    foreach iterm $inputs {
        clear_pin $iterm
    }
    puts "CLOCK [llength $inputs] trunk buffer inputs held and ringed"
}
