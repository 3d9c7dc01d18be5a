# Supply current density of every grid wire and via against the technology LEF's DC limit
set scale 1.25
set fraction 0.6
set bin_um 10.0

foreach path [concat $::env(EM_LEF) [list $::env(EM_DEF)]] {
    if {![file readable $path]} {
        puts "FAIL em: cannot read $path"
        exit 1
    }
}

# DC limits
# A metal's limit is in mA per um of width and a cut layer's in mA per cut.
set tech_lef [lindex $::env(EM_LEF) 0]
set stream [open $tech_lef]
set layer ""
set routing_layers {}
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
        set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [lindex $words 0] eq "TYPE"} {
        set kind($layer) [string trimright [lindex $words 1] ";"]
        if {$kind($layer) eq "ROUTING"} {
            lappend routing_layers $layer
        }
    } elseif {$layer ne "" && [lindex $words 0] eq "DCCURRENTDENSITY"} {
        if {[lindex $words 1] ne "AVERAGE" || ![string is double -strict [lindex $words 2]] || [lindex $words 3] ne ";"} {
            puts "FAIL em: unparsed limit of $layer in $tech_lef: [string trim $line]"
            exit 1
        }
        set dc_limit($layer) [lindex $words 2]
    }
}
close $stream

# Layout
foreach lef $::env(EM_LEF) {
    read_lef $lef
}
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($bin_um * $dbu)}]

proc add_shape {net layer x0 y0 x1 y1 what} {
    global shapes bin
    set shape [list $x0 $y0 $x1 $y1 $what]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            lappend shapes($net,$layer,$i,$j) $shape
        }
    }
}

# Grid wires and vias of each supply net
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    lappend supply_nets $name
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire
                continue
            }
            set via [$box getBlockVia]
            set via_boxes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
            set cuts 0
            set lower ""
            foreach via_box $via_boxes {
                set via_layer [$via_box getTechLayer]
                if {[$via_layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$via_layer getName]
                } elseif {$lower eq "" || [$via_layer getRoutingLevel] < [[[$block getTech] findLayer $lower] getRoutingLevel]} {
                    set lower [$via_layer getName]
                }
            }
            add_shape $name via:$lower [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list $cut_layer $cuts]
        }
    }
}

# Supply pins of cells, macros and blocks, which the solver joins to the grid
proc transformed {inst rect} {
    lassign $rect x0 y0 x1 y1
    set box [$inst getBBox]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 { }
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { return {} }
    }
    return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}
set turned 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getType] ne "ROUTING"} {
                    continue
                }
                set rect [transformed $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
                if {$rect eq ""} {
                    incr turned
                    continue
                }
                add_shape [$net getName] [[$geometry getTechLayer] getName] {*}$rect pin
            }
        }
    }
}
if {$turned > 0} {
    puts "FAIL em: $turned supply pin shapes of rotated instances are not read"
    exit 1
}

proc find_shape {net layer x y} {
    global shapes bin
    set key $net,$layer,[expr {$x / $bin}],[expr {$y / $bin}]
    if {![info exists shapes($key)]} {
        return {}
    }
    set best {}
    foreach shape $shapes($key) {
        lassign $shape x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            if {$best eq "" || [lindex $shape 4] eq "wire"} {
                set best $shape
            }
        }
    }
    return $best
}

# Segments
# Each row of a current file joins two nodes. A row within one layer is a wire,
# whose width is the cross dimension of the shape that holds it, and a row between
# two layers is one via array, whose current the cuts share.
set files [lsort [glob -nocomplain [file join $::env(EM_RUN) ir *.current.csv]]]
if {[llength $files] == 0} {
    puts "FAIL em: no current files in [file join $::env(EM_RUN) ir]"
    exit 1
}
set unmatched 0
set rows 0
foreach path $files {
    set net [file rootname [file rootname [file tail $path]]]
    if {$net ni $supply_nets} {
        puts "FAIL em: $path names no supply net of [$block getName]"
        exit 1
    }
    set stream [open $path]
    gets $stream header
    if {![string match "Node0 Layer,*Current" $header]} {
        puts "FAIL em: unparsed header of $path: $header"
        exit 1
    }
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            puts "FAIL em: unparsed row of $path: $line"
            exit 1
        }
        incr rows
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        set milliamperes [expr {abs($amperes) * 1000.0 * $scale}]
        foreach name {x0 y0 x1 y1} {
            set $name [expr {round([set $name] * $dbu)}]
        }
        if {$layer0 eq $layer1} {
            set shape [find_shape $net $layer0 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            if {$shape eq ""} {
                set shape [find_shape $net $layer0 $x0 $y0]
            }
            if {$shape eq ""} {
                incr unmatched
                if {$unmatched <= 5} {
                    puts "  no $layer0 shape of $net holds the segment $line"
                }
                continue
            }
            lassign $shape sx0 sy0 sx1 sy1 what
            if {$y0 == $y1 && $x0 != $x1} {
                set width [expr {$sy1 - $sy0}]
            } elseif {$x0 == $x1 && $y0 != $y1} {
                set width [expr {$sx1 - $sx0}]
            } else {
                set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
            }
            set check_layer $layer0
            set density [expr {$milliamperes / ($width / double($dbu))}]
            set unit "mA/um"
        } else {
            set lower [expr {[lsearch $routing_layers $layer0] < [lsearch $routing_layers $layer1] ? $layer0 : $layer1}]
            set shape [find_shape $net via:$lower $x0 $y0]
            if {$shape eq ""} {
                set shape [find_shape $net via:$lower $x1 $y1]
            }
            if {$shape eq "" || [lindex $shape 4 1] == 0} {
                incr unmatched
                if {$unmatched <= 5} {
                    puts "  no via of $net above $lower holds the segment $line"
                }
                continue
            }
            lassign [lindex $shape 4] check_layer cuts
            set what cut
            set density [expr {$milliamperes / $cuts}]
            set unit "mA/cut"
        }
        if {![info exists dc_limit($check_layer)]} {
            puts "FAIL em: $tech_lef gives no DCCURRENTDENSITY for $check_layer"
            exit 1
        }
        set share [expr {$density / $dc_limit($check_layer)}]
        if {![info exists worst($check_layer)] || $share > [lindex $worst($check_layer) 0]} {
            set worst($check_layer) [list $share $density $unit $what $net [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
        incr count($check_layer)
    }
    close $stream
}

# Worst segment of each layer, at the scaled current
puts [format "current scaled by %.2f, limit %.0f%% of the LEF's DC limit, %d segments of %d files" $scale [expr {100 * $fraction}] $rows [llength $files]]
puts [format "%-10s %9s  %-5s %-4s %12s %9s  %s" layer segments kind net density share at]
set overall 0.0
set overall_layer ""
foreach layer [concat $routing_layers [lsort [array names kind]]] {
    if {![info exists worst($layer)] || [info exists shown($layer)]} {
        continue
    }
    set shown($layer) 1
    lassign $worst($layer) share density unit what net x y
    puts [format "%-10s %9d  %-5s %-4s %7.4f %-6s %8.1f%%  (%.2f, %.2f)" $layer $count($layer) $what $net $density $unit [expr {100 * $share}] $x $y]
    if {$share > $overall} {
        set overall $share
        set overall_layer $layer
    }
}
if {$unmatched > 0} {
    puts "FAIL em: $unmatched of $rows segments lie on no supply shape of the layout"
    exit 1
}
set verdict [expr {$overall <= $fraction ? "PASS" : "FAIL"}]
puts [format "%s em: worst %.1f%% of the DC limit on %s at %.2f times the measured current, limit %.0f%%" \
    $verdict [expr {100 * $overall}] $overall_layer $scale [expr {100 * $fraction}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
