# Partition floorplan: die, SRAM column, pins and tracks
source flow/load.tcl

# Die at the frozen outline
# The outline is fixed since the freeze, so a change of synthesized area must not move it by a strap
# pitch. We stop here instead when the cells no longer fit the core at the starting utilization.
set site_width 0.48
set row_height 3.78
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $die_size die_width die_height
lassign $core_size core_width core_height
set margin_x [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set margin_y [expr {floor(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
if {$utilization > $max_start_utilization} {
    error [format "cells and SRAMs need %.1f%% of the frozen core, more than %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $max_start_utilization}]]
}

# The top's straps meet every partition's supply pins at the same places only while the next
# partition, one gap to the east, starts a whole strap pitch further on.
set pitches [expr {($die_width + $partition_gap) / $core_strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} {
    error [format "die width %.2f um and gap %.2f um are not a whole strap pitch" $die_width $partition_gap]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM column
# From the north: u_mem0 R0 and u_mem1 MX face each other across the first
# channel, u_mem2 R0 and u_mem3 MX across the second. Each origin is snapped
# down to a row, so both channels hold whole rows.
set core_lx $margin_x
set core_ly $margin_y
set core_uy [expr {$margin_y + $core_height}]
set srams [instances_of $sram_master]
if {[llength $srams] != 4} {
    error "expected four $sram_master, found [llength $srams]"
}
foreach inst $srams {
    if {![regexp {u_mem([0-3])} [$inst getName] -> index]} {
        error "SRAM [$inst getName] has no u_mem index"
    }
    set sram($index) $inst
}
set sram_master_db [[$sram(0) getMaster] getName]
set sram_width [expr {double([[$sram(0) getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram(0) getMaster] getHeight]) / $dbu}]
proc row_below {y} {
    return [expr {$::core_ly + floor(($y - $::core_ly) / $::row_height + 1e-6) * $::row_height}]
}
set y(0) [row_below [expr {$core_uy - $sram_height}]]
set y(1) [row_below [expr {$y(0) - $channel_height - $sram_height}]]
set y(2) [row_below [expr {$y(1) - $pair_gap - $sram_height}]]
set y(3) [row_below [expr {$y(2) - $channel_height - $sram_height}]]
if {$y(3) - $core_ly < 0.1 * $core_height} {
    error [format "SRAM column leaves %.1f um of logic below it in a core %.1f um tall" \
        [expr {$y(3) - $core_ly}] $core_height]
}
foreach index {0 1 2 3} orient {R0 MX R0 MX} {
    place_macro -macro_name [$sram($index) getName] -location [list $core_lx $y($index)] \
        -orientation $orient -exact
    $sram($index) setPlacementStatus FIRM
}
set channel_low(0) [expr {$y(1) + $sram_height}]
set channel_high(0) $y(0)
set channel_low(1) [expr {$y(3) + $sram_height}]
set channel_high(1) $y(2)
foreach index {0 1} {
    puts [format "FLOORPLAN channel %d from %.2f to %.2f um (%.2f um)" $index \
        $channel_low($index) $channel_high($index) [expr {$channel_high($index) - $channel_low($index)}]]
}

cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
foreach index {0 1 2 3} {
    set box [$sram($index) getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [micron [lindex $macro_halo 0]]}] [expr {[$box yMin] - [micron [lindex $macro_halo 1]]}] \
        [expr {[$box xMax] + [micron [lindex $macro_halo 0]]}] [expr {[$box yMax] + [micron [lindex $macro_halo 1]]}]
}

# Read registers in the channels
# A flop that an SRAM output drives alone is fenced into the channel in front
# of that SRAM. The output's load limit is 64 fF, which a wire out of the
# channel to the logic would exceed.
set column_east [expr {$core_lx + $sram_width}]
set halo_y [lindex $macro_halo 1]
foreach index {0 1} {
    set region [odb::dbRegion_create $block channel$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [micron $core_lx] [micron [expr {$channel_low($index) + $halo_y}]] \
        [micron $column_east] [micron [expr {$channel_high($index) - $halo_y}]]
    set read_group($index) [odb::dbGroup_create $region read_registers$index]
}
foreach index {0 1 2 3} {
    set channel [expr {$index / 2}]
    set fenced 0
    foreach iterm [$sram($index) getITerms] {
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
        if {[llength $loads] != 1} {
            continue
        }
        set load_inst [[lindex $loads 0] getInst]
        if {[regexp {^sg13g2_s?df} [[$load_inst getMaster] getName]]} {
            $read_group($channel) addInst $load_inst
            incr fenced
        }
    }
    puts "FLOORPLAN [$sram($index) getName]: $fenced read registers in channel $channel"
}

# Pins
# The sample stream enters the north edge over the logic, east of the column,
# with valid and ready at the east end, next to the gap that the top keeps
# for their own buffers.
# nbr_out leaves the west edge at the u_mem0 channel, and nbr_in enters the
# east edge at the same height, so the neighbor bus crosses straight over.
# Every other port is on the south edge, in the order below.
proc spread_pins {ports side low high} {
    set count [llength $ports]
    set step [expr {($high - $low) / max(1, $count - 1)}]
    set index 0
    foreach port $ports {
        set position [expr {$low + $index * $step}]
        switch $side {
            north { set layer $::pin_layer_vertical; set location [list $position $::die_height] }
            south { set layer $::pin_layer_vertical; set location [list $position 0] }
            west  { set layer $::pin_layer_horizontal; set location [list 0 $position] }
            east  { set layer $::pin_layer_horizontal; set location [list $::die_width $position] }
        }
        place_pin -pin_name [get_full_name $port] -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
proc ports_in_order {patterns} {
    set ports {}
    foreach pattern $patterns {
        set names {}
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
        foreach name [lsort -dictionary $names] {
            lappend ports [get_ports $name]
        }
    }
    return $ports
}

set north_ports [ports_in_order {smp_data[*] smp_valid smp_ready}]
spread_pins $north_ports north [expr {$column_east + 40}] [expr {$die_width - 24}]

set bus_low [expr {$channel_low(0) + 10}]
set bus_high [expr {$channel_high(0) - 10}]
spread_pins [ports_in_order {nbr_out[*]}] west $bus_low $bus_high
spread_pins [ports_in_order {nbr_in[*]}] east $bus_low $bus_high

set south_ports [ports_in_order {
    scan_en test_mode scan_in[*] scan_out[*]
    ring_clk ring_rst_n ring_in ring_shift ring_update ring_freeze ring_out
    clk rst_n ctl_arm ctl_load ctl_win_start ctl_win_index[*] ctl_captured ctl_win_done
    lag_valid lag_ready lag_data[*]
}]
spread_pins $south_ports south 40 [expr {$die_width - 40}]

# The clock pins are twice as wide as the top's twice-wide trunk and tall
# enough for its via. The trunk can then enter them straight from a drop a
# track off their centre, where at the trunk's own width the router jogged
# and tapered to default width 2.5 um before the pin.
foreach clock {clk ring_clk} {
    set clock_box [[$block findBTerm $clock] getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $clock -layer $pin_layer_vertical -location [list $clock_x 0] \
        -pin_size [list $clock_pin_width $clock_pin_length] -force_to_die_boundary
}

set placed [expr {[llength $north_ports] + 32 + [llength $south_ports]}]
if {$placed != [llength [get_ports *]]} {
    error "placed $placed pins of [llength [get_ports *]] ports"
}

# Tie cells
# Each tied SRAM pin gets its own tie cell, so no tie net runs along the column.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source flow/spare_cells.tcl

report_stage floorplan
write_stage
