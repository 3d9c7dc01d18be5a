# Spare cells
# Islands of one fixed mix stand over the standard-cell rows, so that every
# row site lies within spare_reach of an island's centre. Every input is tied
# low by a tie cell of its own island and every output is left open, so the
# flops sit in reset with their clocks held and the islands draw leakage only.
# The cells are FIRM from here on, and the placer works round them.
set spare_mix {
    sdff sg13g2_sdfrbpq_1
    sdff sg13g2_sdfrbpq_2
    icg sg13g2_slgcp_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1
    inv sg13g2_inv_1
    inv sg13g2_inv_4
    buf sg13g2_buf_1
    buf sg13g2_buf_4
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
# Sampling grid and the rows searched round an island centre (um)
set spare_sample_step 20.0
set spare_search_height 60.0

proc spare_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    error "no master $name"
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc spare_overlaps {box x_low y_low x_high y_high} {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    return [expr {$box_x_high > $x_low && $box_x_low < $x_high && $box_y_high > $y_low && $box_y_low < $y_high}]
}

# Free intervals of each row
# A fixed cell, a hard blockage or a kept-out region takes its span out of
# every row that it overlaps.
set taken_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend taken_boxes [box_of [$inst getBBox]]
    }
}
# The rows in front of an SRAM's pins are left to its read registers,
# which global placement fixes there. The pins face south in R0.
set clearance [micron $spare_macro_clearance]
foreach master_name $pin_register_masters {
    foreach inst [instances_of $master_name] {
        lassign [box_of [$inst getBBox]] x_low y_low x_high y_high
        if {[$inst getOrient] eq "R0"} {
            lappend taken_boxes [list $x_low [expr {$y_low - $clearance}] $x_high $y_low]
        } else {
            lappend taken_boxes [list $x_low $y_high $x_high [expr {$y_high + $clearance}]]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend taken_boxes [box_of [$blockage getBBox]]
    }
}
foreach region [$block getRegions] {
    foreach pattern $spare_keep_out_regions {
        if {[string match $pattern [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend taken_boxes [box_of $box]
            }
        }
    }
}

set spare_rows {}
set row_index 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans {}
    foreach box $taken_boxes {
        if {[spare_overlaps $box [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]} {
            lappend spans [list [lindex $box 0] [lindex $box 2]]
        }
    }
    set free {}
    set cursor [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $cursor} {
            lappend free [list $cursor $low]
        }
        set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < [$row_box xMax]} {
        lappend free [list $cursor [$row_box xMax]]
    }
    set spare_free($row_index) $free
    set spare_row($row_index) $row
    lappend spare_rows [list [$row_box yMin] $row_index]
    incr row_index
}
set spare_rows [lsort -integer -index 0 $spare_rows]

# Sample points
# Points every sample step along the free spans of every fourth row height,
# and the ends of each span, stand for the area that the islands must reach.
set step [micron $spare_sample_step]
set row_heights [lsort -integer -unique [lmap entry $spare_rows {lindex $entry 0}]]
set sampled {}
for {set index 0} {$index < [llength $row_heights]} {incr index} {
    if {$index % 4 == 0 || $index == [llength $row_heights] - 1} {
        dict set sampled [lindex $row_heights $index] 1
    }
}
set points {}
foreach entry $spare_rows {
    lassign $entry row_y row_index
    if {![dict exists $sampled $row_y]} {
        continue
    }
    set row_box [$spare_row($row_index) getBBox]
    set point_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    foreach span $spare_free($row_index) {
        lassign $span low high
        for {set point_x $low} {$point_x < $high} {incr point_x $step} {
            lappend points [list $point_x $point_y]
        }
        lappend points [list $high $point_y]
    }
}

# Island centres
# A triangular lattice of pitch sqrt(3) times the reach covers open area
# best, so its points come first, each moved to the nearest sample point. A
# greedy cover then takes the points that the lattice leaves, each new centre
# being the sample point that reaches the most of them, and a centre whose
# points all lie within reach of others is dropped at the end. Points are
# hashed by a grid of the reach, so only neighbouring cells are searched.
set reach [micron $spare_reach]
set reach_squared [expr {double($reach) * $reach}]
set point_count [llength $points]
for {set index 0} {$index < $point_count} {incr index} {
    lassign [lindex $points $index] point_x point_y
    lappend bucket([expr {$point_x / $reach}],[expr {$point_y / $reach}]) $index
}
proc points_near {point_x point_y} {
    set near {}
    set cell_x [expr {$point_x / $::reach}]
    set cell_y [expr {$point_y / $::reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$cell_x + $dx}],[expr {$cell_y + $dy}]
            if {![info exists ::bucket($key)]} {
                continue
            }
            foreach other $::bucket($key) {
                lassign [lindex $::points $other] other_x other_y
                set distance [expr {double($other_x - $point_x) * ($other_x - $point_x) + double($other_y - $point_y) * ($other_y - $point_y)}]
                if {$distance <= $::reach_squared} {
                    lappend near [list $other $distance]
                }
            }
        }
    }
    return $near
}
for {set index 0} {$index < $point_count} {incr index} {
    set neighbours($index) [lmap entry [points_near {*}[lindex $points $index]] {lindex $entry 0}]
    set reached($index) 0
}

set centres {}
proc take_centre {index} {
    lappend ::centres $index
    foreach other $::neighbours($index) {
        set ::reached($other) 1
    }
}

set core [$block getCoreArea]
set pitch_x [expr {sqrt(3.0) * $reach}]
set pitch_y [expr {1.5 * $reach}]
set lattice_row 0
for {set lattice_y [expr {[$core yMin] + $reach / 2.0}]} {$lattice_y < [$core yMax] + $reach / 2.0} {set lattice_y [expr {$lattice_y + $pitch_y}]} {
    set offset [expr {($lattice_row % 2) * $pitch_x / 2.0}]
    for {set lattice_x [expr {[$core xMin] + $offset}]} {$lattice_x < [$core xMax] + $pitch_x / 2.0} {set lattice_x [expr {$lattice_x + $pitch_x}]} {
        set nearest -1
        set nearest_distance Inf
        foreach entry [points_near [expr {round($lattice_x)}] [expr {round($lattice_y)}]] {
            lassign $entry other distance
            if {$distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        if {$nearest >= 0 && !$reached($nearest)} {
            take_centre $nearest
        }
    }
    incr lattice_row
}

while 1 {
    set best -1
    set best_gain 0
    for {set index 0} {$index < $point_count} {incr index} {
        if {$reached($index)} {
            continue
        }
        foreach candidate $neighbours($index) {
            if {![info exists gain($candidate)]} {
                set gain($candidate) 0
                foreach other $neighbours($candidate) {
                    incr gain($candidate) [expr {!$reached($other)}]
                }
            }
            if {$gain($candidate) > $best_gain} {
                set best $candidate
                set best_gain $gain($candidate)
            }
        }
    }
    if {$best < 0} {
        break
    }
    take_centre $best
    array unset gain
}

foreach index $centres {
    foreach other $neighbours($index) {
        incr cover_count($other)
    }
}
set kept {}
foreach index [lreverse $centres] {
    set needed 0
    foreach other $neighbours($index) {
        if {$cover_count($other) < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept $index
    } else {
        foreach other $neighbours($index) {
            incr cover_count($other) -1
        }
    }
}
set centres [lmap index $kept {lindex $points $index}]

# Placement of an island's cells
# Widest first, each cell takes the free place in the nearby rows whose
# centre lies closest to the island's centre.
proc place_spare {inst centre_x centre_y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set best_distance Inf
    foreach entry $::spare_rows {
        lassign $entry row_y row_index
        if {abs($row_y - $centre_y) > [micron $::spare_search_height]} {
            continue
        }
        set row $::spare_row($row_index)
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
        set span_index 0
        foreach span $::spare_free($row_index) {
            lassign $span low high
            set x [expr {$centre_x - $width / 2}]
            set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
            set first [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site - 1) / $site) * $site}]
            set last [expr {[$row_box xMin] + (($high - $width - [$row_box xMin]) / $site) * $site}]
            if {$last >= $first} {
                set x [expr {min(max($x, $first), $last)}]
                set distance [expr {hypot($x + $width / 2.0 - $centre_x, $y - $centre_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $row_index $span_index $x]
                }
            }
            incr span_index
        }
    }
    if {$best_distance == Inf} {
        error "no room for spare [$inst getName]"
    }
    lassign $best row_index span_index x
    set row $::spare_row($row_index)
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lassign [lindex $::spare_free($row_index) $span_index] low high
    set pieces {}
    if {$x > $low} {
        lappend pieces [list $low $x]
    }
    if {$x + $width < $high} {
        lappend pieces [list [expr {$x + $width}] $high]
    }
    set ::spare_free($row_index) [lreplace $::spare_free($row_index) $span_index $span_index {*}$pieces]
}

# Islands
# An island is named by its nearest lattice row, counted from the south, and
# its place in that row from the west.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set named {}
foreach centre $centres {
    lassign $centre centre_x centre_y
    set lattice_row [expr {max(0, round(($centre_y - [$core yMin] - $reach / 2.0) / $pitch_y))}]
    lappend named [list $lattice_row $centre_x $centre_y]
}
set map [open [file dirname $::env(FLOW_OUT)]/spare_cells.csv w]
puts $map "island,instance,master,x_um,y_um,orient"
set spare_count 0
set column 0
set previous_row -1
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $named]] {
    lassign $entry lattice_row centre_x centre_y
    set column [expr {$lattice_row == $previous_row ? $column + 1 : 0}]
    set previous_row $lattice_row
    set island [format "r%02dc%02d" $lattice_row $column]

    set cells {}
    foreach {kind master_name} $spare_mix {
        set index [expr {[info exists kind_count($island,$kind)] ? $kind_count($island,$kind) : 0}]
        set kind_count($island,$kind) [expr {$index + 1}]
        lappend cells [odb::dbInst_create $block [spare_master $master_name] spare_${island}_${kind}_$index]
    }
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie_master [spare_master $spare_tie]
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set tie_inst [odb::dbInst_create $block $tie_master spare_${island}_tielo_$tie]
        set net [odb::dbNet_create $block spare_${island}_lo_$tie]
        [$tie_inst findITerm $spare_tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie_inst
    }

    set by_width {}
    foreach inst $cells {
        lappend by_width [list [[$inst getMaster] getWidth] $inst]
    }
    foreach entry [lsort -integer -decreasing -index 0 $by_width] {
        set inst [lindex $entry 1]
        place_spare $inst $centre_x $centre_y
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] cell_x cell_y
        puts $map [format "%s,%s,%s,%.3f,%.3f,%s" $island [$inst getName] [[$inst getMaster] getName] \
            [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] [dict get $def_orient [$inst getOrient]]]
        incr spare_count
    }
}
close $map
puts [format "SPARE %d islands of %d cells, %d cells, every row reached within %.0f um" \
    [llength $centres] [expr {$spare_count / [llength $centres]}] $spare_count $spare_reach]
