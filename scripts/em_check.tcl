# Supply current density of every grid wire and via against the technology LEF's DC limit
set scale 1.25
set fraction 0.6
set bin_um 10.0
set near_um [expr {[info exists ::env(EM_NEAR_UM)] ? $::env(EM_NEAR_UM) : 25.0}]
set sram_masters [expr {[info exists ::env(EM_SRAMS)] ? $::env(EM_SRAMS) : {}}]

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
set layer_order {}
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
        if {$kind($layer) in {ROUTING CUT} && ($kind($layer) eq "ROUTING" || [llength $routing_layers] > 0)} {
            lappend layer_order $layer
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
proc add_instance {name master box} {
    global instances_at bin
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            lappend instances_at($i,$j) [list $x0 $y0 $x1 $y1 $name $master]
        }
    }
}

set turned 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    foreach pattern $sram_masters {
        if {[string match $pattern $master_name]} {
            set box [$inst getBBox]
            lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} && ![string match *decap* $master_name]} {
        add_instance [$inst getName] $master_name [$inst getBBox]
    }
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
                add_shape [$net getName] [[$geometry getTechLayer] getName] {*}$rect [list pin [$inst getName]]
            }
        }
    }
}
if {$turned > 0} {
    puts "FAIL em: $turned supply pin shapes of rotated instances are not read"
    exit 1
}
if {[llength $sram_masters] > 0 && [llength $srams] == 0} {
    puts "FAIL em: no instance of $sram_masters in [$block getName]"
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
            if {$best eq "" || [lindex $shape 4 0] eq "wire"} {
                set best $shape
            }
        }
    }
    return $best
}

proc nearest_instance {x y} {
    global instances_at bin
    set best {}
    set best_distance 0
    for {set ring 0} {$ring <= 3 && $best eq ""} {incr ring} {
        for {set i [expr {$x / $bin - $ring}]} {$i <= $x / $bin + $ring} {incr i} {
            for {set j [expr {$y / $bin - $ring}]} {$j <= $y / $bin + $ring} {incr j} {
                if {![info exists instances_at($i,$j)]} {
                    continue
                }
                foreach entry $instances_at($i,$j) {
                    lassign $entry x0 y0 x1 y1
                    set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $entry
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        return "no instance within [expr {3 * $bin / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
    }
    return "[lindex $best 4] ([lindex $best 5])"
}

# Side of the SRAM that a point lies beside, and its distance along that side to the nearer end
proc beside_sram {x y} {
    global srams near_um dbu
    set best {}
    set best_distance [expr {$near_um * $dbu}]
    foreach sram $srams {
        lassign $sram name x0 y0 x1 y1
        set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
        if {$distance == 0} {
            return {}
        }
        if {$distance > $best_distance} {
            continue
        }
        if {$x < $x0 || $x > $x1} {
            set side [expr {$x < $x0 ? "west" : "east"}]
            set along [expr {max(0, min($y - $y0, $y1 - $y))}]
        } else {
            set side [expr {$y < $y0 ? "south" : "north"}]
            set along [expr {max(0, min($x - $x0, $x1 - $x))}]
        }
        set best [list $name $side [expr {$along / double($dbu)}]]
        set best_distance $distance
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
            lassign $what what owner
            if {$y0 == $y1 && $x0 != $x1} {
                set width [expr {$sy1 - $sy0}]
            } elseif {$x0 == $x1 && $y0 != $y1} {
                set width [expr {$sx1 - $sx0}]
            } else {
                set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
            }
            set check_layer $layer0
            set feature [format "%.2f um wide" [expr {$width / double($dbu)}]]
            if {$what eq "pin"} {
                append feature ", pin of $owner"
            }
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
            set feature "$cuts cuts"
            set density [expr {$milliamperes / $cuts}]
            set unit "mA/cut"
        }
        if {![info exists dc_limit($check_layer)]} {
            puts "FAIL em: $tech_lef gives no DCCURRENTDENSITY for $check_layer"
            exit 1
        }
        set share [expr {$density / $dc_limit($check_layer)}]
        set record [list $share $density $unit $what $net $x0 $y0 $feature]
        if {![info exists worst($check_layer)] || $share > [lindex $worst($check_layer) 0]} {
            set worst($check_layer) $record
        }
        if {$what ne "pin" && (![info exists worst_grid($check_layer)] || $share > [lindex $worst_grid($check_layer) 0])} {
            set worst_grid($check_layer) $record
        }
        if {$what eq "cut" && [llength $srams] > 0} {
            set place [beside_sram $x0 $y0]
            set key [expr {$place eq "" ? "elsewhere" : "[lindex $place 0] [lindex $place 1]"}]
            if {![info exists worst_sram($key)] || $share > [lindex $worst_sram($key) 0]} {
                set worst_sram($key) [concat $record [list $check_layer [lindex $place 2]]]
            }
        }
        incr count($check_layer)
    }
    close $stream
}

# Worst segment of each layer, at the scaled current
proc row {layer count record} {
    lassign $record share density unit what net x y feature
    global dbu
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    return [format "%-10s %9d  %-5s %-4s %7.4f %-6s %8.1f%%  (%.2f, %.2f)  %s, nearest %s" $layer $count $what $net $density $unit \
        [expr {100 * $share}] $x $y $feature [nearest_instance [lindex $record 5] [lindex $record 6]]]
}

puts [format "current scaled by %.2f, limit %.0f%% of the LEF's DC limit, %d segments of %d files" $scale [expr {100 * $fraction}] $rows [llength $files]]
puts [format "%-10s %9s  %-5s %-4s %12s %9s  %s" layer segments kind net density share "at (x, y) um"]
set overall 0.0
set overall_layer ""
foreach layer $layer_order {
    if {![info exists worst($layer)]} {
        puts [format "%-10s %9d  no supply wire or via" $layer 0]
        continue
    }
    puts [row $layer $count($layer) $worst($layer)]
    if {[lindex $worst($layer) 3] eq "pin" && [info exists worst_grid($layer)]} {
        puts [row "  grid" $count($layer) $worst_grid($layer)]
    }
}
foreach layer [array names worst] {
    if {[lindex $worst($layer) 0] > $overall} {
        set overall [lindex $worst($layer) 0]
        set overall_layer $layer
    }
}

# Via arrays beside the SRAMs, where the cells beside them draw their current from Metal5
if {[llength $srams] > 0} {
    puts ""
    puts [format "via arrays within %.0f um of an SRAM's edge, worst of each side, at %.2f times the measured current" $near_um $scale]
    puts [format "%-20s %-6s %-8s %9s %12s %9s  %s" sram side layer cuts density share "at (x, y) um, distance from the side's nearer end"]
    foreach key [lsort [array names worst_sram]] {
        if {$key eq "elsewhere"} {
            continue
        }
        lassign $worst_sram($key) share density unit what net x y feature layer along
        puts [format "%-20s %-6s %-8s %9s %7.4f %-6s %6.1f%%  (%.2f, %.2f), %.1f um" {*}$key $layer [lindex $feature 0] $density $unit \
            [expr {100 * $share}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $along]
    }
    set beside 0.0
    foreach key [array names worst_sram] {
        if {$key ne "elsewhere"} {
            set beside [expr {max($beside, [lindex $worst_sram($key) 0])}]
        }
    }
    if {[info exists worst_sram(elsewhere)]} {
        set elsewhere [format "%.1f%%" [expr {100 * [lindex $worst_sram(elsewhere) 0]}]]
    } else {
        set elsewhere "none"
    }
    puts [format "worst via array beside an SRAM %.1f%% of its limit, elsewhere %s" [expr {100 * $beside}] $elsewhere]
    puts ""
}
if {$unmatched > 0} {
    puts "FAIL em: $unmatched of $rows segments lie on no supply shape of the layout"
    exit 1
}
set verdict [expr {$overall <= $fraction ? "PASS" : "FAIL"}]
puts [format "%s em: worst %.1f%% of the DC limit on %s at %.2f times the measured current, limit %.0f%%" \
    $verdict [expr {100 * $overall}] $overall_layer $scale [expr {100 * $fraction}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
