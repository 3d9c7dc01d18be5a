# Global placement, timing driven, with design repair
source flow/load.tcl
read_constraints

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

# Read registers at the SRAM pins
# A flop that an SRAM output drives alone is fixed in the first free rows in
# front of that output before placement. Sorted by pin position, each flop
# takes the place nearest its pin, counting a row's distance from the edge,
# that the flops before it leave free in the first four rows. The outputs are
# closer together (11.24 um) than a scan flop is wide (16.8 um), so the flops
# alternate between rows and none drifts away from its pin. The SRAM reads
# late in the cycle and its output takes at most 64 fF, so these wires must
# stay short. The nets are held as they are, because the SRAM's Liberty
# states that limit a thousand times too small (6.4e-14 in pF), and repair
# would otherwise buffer every one of them.
proc register_rows {macro} {
    set box [$macro getBBox]
    set pins_low [expr {[$macro getOrient] eq "R0"}]
    set rows {}
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] + [micron 50] || [$row_box xMax] < [$box xMax]} {
            continue
        }
        if {$pins_low && [$row_box yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {!$pins_low && [$row_box yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $rows] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

set fixed_registers 0
foreach master_name $pin_register_masters {
    foreach macro [instances_of $master_name] {
        set wanted {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            set flop [[lindex $loads 0] getInst]
            if {[llength $loads] == 1 && [string match sg13g2_sdf* [[$flop getMaster] getName]]} {
                lassign [$iterm getAvgXY] found pin_x pin_y
                lappend wanted [list $pin_x $flop]
                $net setDoNotTouch 1
            }
        }
        set rows [lrange [register_rows $macro] 0 3]
        set cursors {}
        foreach row $rows {
            lappend cursors [[$macro getBBox] xMin]
        }
        set site [[[lindex $rows 0] getSite] getWidth]
        foreach entry [lsort -integer -index 0 $wanted] {
            lassign $entry pin_x flop
            set width [[$flop getMaster] getWidth]
            set best_cost Inf
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set row_box [[lindex $rows $index] getBBox]
                set x [expr {max([lindex $cursors $index], $pin_x - $width / 2)}]
                set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
                if {$x + $width > [[$macro getBBox] xMax]} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $pin_x) + $index * [$row_box dy]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best_index $index
                    set best_x $x
                }
            }
            if {$best_cost == Inf} {
                error "no room for [$flop getName] in front of [$macro getName]"
            }
            set row [lindex $rows $best_index]
            $flop setOrient [$row getOrient]
            $flop setLocation $best_x [[$row getBBox] yMin]
            $flop setPlacementStatus FIRM
            lset cursors $best_index [expr {$best_x + $width}]
            incr fixed_registers
        }
    }
}
puts "PLACE $fixed_registers read registers fixed at the SRAM pins"

# Port buffers
# A level whose floorplan has none of its own gets a buffer on every port
# that switches, so its registers see the same load and drive whatever the
# level above joins to them. The buffers are kept as they are, because hold
# repair would otherwise turn them into delay cells that drive the whole
# wire from the pin.
if {[info exists port_buffer_cell]} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer_cell]} {
                [$iterm getInst] setDoNotTouch 1
                incr port_buffers
            }
        }
    }
    puts "PLACE $port_buffers port buffers"
}

global_placement -timing_driven -density $place_density -random_seed $::env(SEED)

# Band registers
# The placer draws the registers of the sample streams' valid bits toward
# their north pins, up the gaps between the partitions or into the port row,
# where the clock arrives more than 0.5 ns before the mean of the top's port
# registers. They are brought straight down into the band's top rows and
# legalized there with the rest.
if {[info exists band_registers]} {
    set band_top Inf
    foreach part [instances_of sos_part] {
        set band_top [expr {min($band_top, [[$part getBBox] yMin] - [micron [lindex $macro_halo 1]])}]
    }
    set lowered 0
    foreach inst [$block getInsts] {
        set matched 0
        foreach pattern $band_registers {
            incr matched [string match $pattern [$inst getName]]
        }
        if {!$matched} {
            continue
        }
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        if {$y + $height > $band_top} {
            $inst setLocation $x [expr {$band_top - 2 * $height}]
            incr lowered
        }
    }
    puts "PLACE $lowered band registers brought down into the band"
}

source flow/reset_tree.tcl

estimate_parasitics -placement
open_regions
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
close_regions

report_stage global_place
report_timing_summary global_place
write_stage
