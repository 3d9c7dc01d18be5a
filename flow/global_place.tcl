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
# front of that output before placement. Sorted by pin position, the flops fill
# the rows next to the pin edge from west to east, each as close to its pin as
# the one before it allows. The SRAM reads late in the cycle and its output
# takes at most 64 fF, so these wires must stay short. The nets are held as
# they are, because the SRAM's Liberty states that limit a thousand times too
# small (6.4e-14 in pF), and repair would otherwise buffer every one of them.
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
        set rows [register_rows $macro]
        set row_index 0
        set cursor [[$macro getBBox] xMin]
        set site [[[lindex $rows 0] getSite] getWidth]
        foreach entry [lsort -integer -index 0 $wanted] {
            lassign $entry pin_x flop
            set width [[$flop getMaster] getWidth]
            set x [expr {max($cursor, $pin_x - $width / 2)}]
            set x [expr {(($x + $site - 1) / $site) * $site}]
            if {$x + $width > [[$macro getBBox] xMax]} {
                incr row_index
                set cursor [[$macro getBBox] xMin]
                set x $cursor
            }
            set row [lindex $rows $row_index]
            set row_box [$row getBBox]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
            $flop setOrient [$row getOrient]
            $flop setLocation $x [$row_box yMin]
            $flop setPlacementStatus FIRM
            set cursor [expr {$x + $width}]
            incr fixed_registers
        }
    }
}
puts "PLACE $fixed_registers read registers fixed at the SRAM pins"

global_placement -timing_driven -density $place_density -random_seed $::env(SEED)

estimate_parasitics -placement
open_regions
repair_design
close_regions

report_stage global_place
report_timing_summary global_place
write_stage
