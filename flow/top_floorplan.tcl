# Top floorplan: partitions in a row along the north side, the band below
source flow/load.tcl

set site_width 0.48
set row_height 3.78

# Partitions
# The gap is the least from 40 um on that starts each partition a whole
# strap pitch after the one before, so the feed straps meet every
# partition's supply pins at the same places.
set parts [instances_of sos_part]
if {[llength $parts] != 4} {
    error "expected four sos_part, found [llength $parts]"
}
foreach inst $parts {
    if {![regexp {u_part([0-3])} [$inst getName] -> index]} {
        error "partition [$inst getName] has no u_part index"
    }
    set part($index) $inst
}
set part_master [$part(0) getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set gap [expr {ceil(($part_width + $least_gap) / $strap_pitch) * $strap_pitch - $part_width}]
if {$gap > $most_gap} {
    error [format "partitions %.2f um wide need a gap of %.2f um to keep the strap pitch" $part_width $gap]
}

# Die
# Width from the row of partitions, height from the outline at the freeze. The band below the
# partitions must still hold the top's own cells and SRAMs, or we stop here.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# A gap's width of rows also stands west of u_part0 and east of u_part3
set core_width [expr {ceil((4 * $part_width + 5 * $gap) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
lassign $die_size frozen_width die_height
if {abs($die_width - $frozen_width) > 0.005} {
    error [format "the partitions make the die %.2f um wide, the frozen outline %.2f um" $die_width $frozen_width]
}
set core_height [expr {floor(($die_height - $margin_y - $margin_north) / $row_height + 1e-6) * $row_height}]
set port_row_height [expr {$row_height + $port_row_gap}]
set band_height [expr {$core_height - $part_height - $port_row_height}]
set band_utilization [expr {$cell_area / ($core_width * $band_height - $sram_area)}]
if {$band_utilization > $max_band_utilization} {
    error [format "the top's cells need %.1f%% of the band, more than %.1f%%" \
        [expr {100 * $band_utilization}] [expr {100 * $max_band_utilization}]]
}
puts [format "FLOORPLAN cells %.0f um2, SRAMs %.0f um2, partitions %.2f x %.2f um %.2f um apart, die %.2f x %.2f um (%.2f to 1), band %.1f um at %.1f%%" \
    $cell_area $sram_area $part_width $part_height $gap $die_width $die_height [expr {$die_width / $die_height}] $band_height \
    [expr {100 * $band_utilization}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
# The core's top row, over the partitions, holds the north ports' buffers.
# The partitions stand a little below it, clear of its lower rail.
set port_row_y [expr {$core_uy - $row_height}]
set part_y [expr {$port_row_y - $port_row_gap - $part_height}]
foreach index {0 1 2 3} {
    set part_x($index) [expr {$core_lx + $gap + $index * ($part_width + $gap)}]
    place_macro -macro_name [$part($index) getName] -location [list $part_x($index) $part_y] -orientation R0 -exact
    $part($index) setPlacementStatus FIRM
}

# The top's cells stay in the band, in the rows of the gaps and in the
# port row. Over the partitions a soft blockage keeps the placer out of that
# row, which is meant for the north ports' buffers and the partitions'
# diodes; legalization may still put a repair buffer there.
set row_low [expr {$part_y - [lindex $macro_halo 1]}]
foreach index {0 1 2 3} {
    set low_x [micron [expr {$part_x($index) - [lindex $macro_halo 0]}]]
    set high_x [micron [expr {$part_x($index) + $part_width + [lindex $macro_halo 0]}]]
    odb::dbBlockage_create $block $low_x [micron $row_low] $high_x [micron $port_row_y]
    set port_row_blockage [odb::dbBlockage_create $block $low_x [micron $port_row_y] $high_x [micron $core_uy]]
    $port_row_blockage setSoft
}

# SRAMs of the band
# Both stand on the south edge at the middle of the band, near the fit
# engine, mirrored so that their pins face the logic above them.
set srams [instances_of $sram_master]
foreach inst $srams {
    if {[regexp {u_mem_fit} [$inst getName]]} {
        set fit $inst
    } elseif {[regexp {u_mem_res} [$inst getName]]} {
        set res $inst
    }
}
set sram_width [expr {double([[$fit getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$fit getMaster] getHeight]) / $dbu}]
set middle [expr {$die_width / 2}]
set fit_x [expr {floor(($middle - $sram_gap / 2 - $sram_width) / $site_width) * $site_width}]
set res_x [expr {ceil(($middle + $sram_gap / 2) / $site_width) * $site_width}]
place_macro -macro_name [$fit getName] -location [list $fit_x $core_ly] -orientation MX -exact
place_macro -macro_name [$res getName] -location [list $res_x $core_ly] -orientation MX -exact
foreach inst [list $fit $res] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [micron [lindex $macro_halo 0]]}] [expr {[$box yMin] - [micron [lindex $macro_halo 1]]}] \
        [expr {[$box xMax] + [micron [lindex $macro_halo 0]]}] [expr {[$box yMax] + [micron [lindex $macro_halo 1]]}]
}

cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# The partitions' halo cuts the port row, which abuts them, so it is made
# again across the whole core.
set port_row_orient ""
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [micron $port_row_y]} {
        set port_row_orient [$row getOrient]
        set port_row_site [$row getSite]
        odb::dbRow_destroy $row
    }
}
if {$port_row_orient eq ""} {
    error "no row at the port row's height [format %.2f $port_row_y]"
}
set site_count [expr {[micron $core_width] / [$port_row_site getWidth]}]
set port_row [odb::dbRow_create $block port_row $port_row_site [micron $core_lx] [micron $port_row_y] $port_row_orient HORIZONTAL \
    $site_count [$port_row_site getWidth]]

# Pins
proc spread_pins {ports side low high} {
    set count [llength $ports]
    set step [expr {($high - $low) / max(1, $count - 1)}]
    set index 0
    foreach port $ports {
        set position [expr {$low + $index * $step}]
        place_side_pin $port $side $position
        incr index
    }
}
proc place_side_pin {port side position} {
    switch $side {
        north { set layer $::pin_layer_vertical; set location [list $position $::die_height] }
        south { set layer $::pin_layer_vertical; set location [list $position 0] }
        west  { set layer $::pin_layer_horizontal; set location [list 0 $position] }
    }
    place_pin -pin_name [get_full_name $port] -layer $layer -location $location -force_to_die_boundary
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

# Each sample stream stands right above the partition's own pin of that bit
set placed 0
foreach index {0 1 2 3} {
    foreach mterm [$part_master getMTerms] {
        set name [$mterm getName]
        if {![regexp {^smp_(.*)$} $name -> field]} {
            continue
        }
        set box [$mterm getBBox]
        set x [expr {$part_x($index) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_side_pin [get_ports smp${index}_$field] north $x
        incr placed
    }
}

# The core clock and reset enter the west edge at the middle of the band
set band_middle [expr {$core_ly + $band_height / 2}]
place_side_pin [get_ports clk] west $band_middle
place_side_pin [get_ports rst_n] west [expr {$band_middle - 10}]
incr placed 2

# The result stream leaves below the result SRAM, ring and scan west of it
set south_ports [ports_in_order {ring_clk ring_rst_n ring_in ring_out ring_shift ring_update scan_en test_mode scan_in[*] scan_out[*]}]
spread_pins $south_ports south 40 [expr {$fit_x - 40}]
set result_ports [ports_in_order {res_valid res_ready res_data[*]}]
spread_pins $result_ports south $res_x [expr {$res_x + $sram_width}]
incr placed [expr {[llength $south_ports] + [llength $result_ports]}]
if {$placed != [llength [get_ports *]]} {
    error "placed $placed pins of [llength [get_ports *]] ports"
}

# North port buffers
# Each north port gets a buffer in the port row right below its pin, which
# is right above the partition's own pin. Both wires are held as they are,
# since the partition's budget leaves the top 0.4 ns from port to pin.
set db_libs [[ord::get_db] getLibs]
set buffer_master ""
foreach lib $db_libs {
    if {[set found [$lib findMaster $port_buffer]] ne "NULL"} {
        set buffer_master $found
    }
}
set site [[$port_row getSite] getWidth]
set north_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getBBox] yMax] >= [micron $die_height]} {
        set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        lappend north_ports [list $pin_x $bterm]
    }
}
set cursor [[$port_row getBBox] xMin]
set inner_nets {}
set north_buffers 0
foreach entry [lsort -integer -index 0 $north_ports] {
    lassign $entry pin_x bterm
    set name [string map {[ _ ] {}} [$bterm getName]]
    set net [$bterm getNet]
    set inner [odb::dbNet_create $block "north_$name"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [odb::dbInst_create $block $buffer_master "north_in_$name"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        set buffer [odb::dbInst_create $block $buffer_master "north_out_$name"]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set x [expr {$pin_x - [$buffer_master getWidth] / 2}]
    set x [expr {[[$port_row getBBox] xMin] + round(double($x - [[$port_row getBBox] xMin]) / $site) * $site}]
    if {$x < $cursor} {
        error "no room in the port row for the buffer of [$bterm getName]"
    }
    set cursor [expr {$x + [$buffer_master getWidth]}]
    $buffer setOrient [$port_row getOrient]
    $buffer setLocation $x [[$port_row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $net setDoNotTouch 1
    lappend inner_nets [list $inner $bterm $buffer]
    incr north_buffers
}
puts "FLOORPLAN $north_buffers north ports buffered in the port row"

# A north port that serves both its partition and the top's own logic is
# split again below its buffer: the partition's pin keeps the short wire,
# and a buffer in the gap right east of the pin takes the top's loads down
# to the band.
proc gap_row {pin_x} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $pin_x || [$box xMin] > $pin_x + [micron 100]} {
            continue
        }
        if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} {
            set best $row
        }
    }
    return $best
}
set split 0
foreach entry $inner_nets {
    lassign $entry net bterm north_buffer
    set part_pins {}
    set own_loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sos_part"} {
            lappend part_pins $iterm
        } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $north_buffer} {
            lappend own_loads $iterm
        }
    }
    if {[llength $part_pins] == 0 || [llength $own_loads] == 0} {
        continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[string map {[ _ ] {}} $name]"]
    set branch [odb::dbNet_create $block "port_branch_[string map {[ _ ] {}} $name]"]
    foreach iterm $own_loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set row [gap_row $pin_x]
    if {$row eq ""} {
        error "no gap row east of port $name"
    }
    set taken [expr {[info exists used($row)] ? $used($row) : 0}]
    set x [expr {[[$row getBBox] xMin] + $taken}]
    set used($row) [expr {$taken + [$buffer_master getWidth]}]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    incr split
}
foreach entry $inner_nets {
    [lindex $entry 0] setDoNotTouch 1
}
puts "FLOORPLAN $split north ports split between partition and band"

# Clock root gates
# The gates that the clock port drives stand in a column by the clk pin, so
# the ungated tree is only the stub from the pin.
set gate_x [expr {$core_lx + 2 * $site_width}]
set gate_y [expr {$core_ly + floor(($band_middle - $core_ly) / $row_height) * $row_height}]
set roots 0
foreach inst [instances_of sg13g2_slgcp_1] {
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getBTerms]] == 0} {
        continue
    }
    set y [micron [expr {$gate_y + ($roots - 2) * $row_height}]]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y && [[$row getBBox] xMin] <= [micron $gate_x]} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation [micron $gate_x] $y
    $inst setPlacementStatus FIRM
    incr roots
}
puts "FLOORPLAN $roots clock root gates by the clk pin"

# Reset synchronizers
# Each one whose reset comes straight from a port stands by that port's
# pin, with its bypass. In scan shift test_mode hands the reset through the
# bypass, so the reset tree starts there, and far from the pin it would
# cross the die twice. The core's stands beside the root gates, since
# rst_n enters next to clk. The sequencer is left to the placer, since its
# valid registers take the sample streams from the north edge within their
# input budget.
foreach {sync port} $reset_synchronizers {
    set region [odb::dbRegion_create $block ${sync}_fence]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${sync}_fence]
    set area 0.0
    foreach inst [$block getInsts] {
        set member [string match "$sync.*" [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "$sync.held"} {
                set member 1
            }
        }
        if {$member} {
            $group addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {$area == 0.0} {
        error "no cells of reset synchronizer $sync"
    }
    set width [expr {ceil($area / $fence_density / $fence_height / $site_width) * $site_width}]
    set pin [[$block findBTerm $port] getBBox]
    if {[$pin xMin] == 0} {
        set low_x [expr {$gate_x + $fence_offset}]
        set low_y [expr {$band_middle - $fence_height / 2}]
    } else {
        set low_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - $width / 2}]
        set low_y [expr {$core_ly + $fence_offset}]
    }
    odb::dbBox_create $region [micron $low_x] [micron $low_y] [micron [expr {$low_x + $width}]] \
        [micron [expr {$low_y + $fence_height}]]
    puts [format "FLOORPLAN %s: %d cells (%.0f um2) in %.1f x %.1f um at (%.1f, %.1f) by the %s pin" \
        $sync [llength [$group getInsts]] $area $width $fence_height $low_x $low_y $port]
}

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source flow/spare_cells.tcl

report_stage floorplan
write_stage
