# Partition power grid
source flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails drop from vertical TopMetal1 straps, which are also the
# partition's supply pins for the straps of the top above them. The straps
# are set so that their pattern, continued by the top, puts one strap of
# each net in the middle of the gap east of the partition, where the top has
# rows of its own.
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set gap_strap [expr {($partition_gap - $core_strap_width - $core_strap_pitch / 2) / 2}]
set vdd_left [expr {$die_width + $gap_strap + $core_strap_pitch / 2}]
set core_strap_offset [expr {fmod($vdd_left + $core_strap_width / 2 - $core_lx, $core_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch \
    -offset $core_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4, so horizontal Metal5 straps cross
# them. With a 42 um pitch from a 12 um offset a VDD strap lies inside the
# 38.8 um VDD! band along the pin edge in both R0 (at 12 um) and MX (at 306 um).
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Each SRAM must have a VDD strap inside its VDD! band
foreach inst [instances_of $sram_master] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_low [$box yMin]
        set band_high [expr {[$box yMin] + [micron $sram_vdd_band]}]
    } else {
        set band_low [expr {[$box yMax] - [micron $sram_vdd_band]}]
        set band_high [$box yMax]
    }
    set found 0
    foreach swire [[$block findNet VDD] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"} {
                continue
            }
            if {[$sbox yMin] >= $band_low && [$sbox yMax] <= $band_high
                && [$sbox xMin] <= [$box xMin] + [micron 10] && [$sbox xMax] >= [$box xMax] - [micron 10]} {
                set found 1
            }
        }
    }
    if {!$found} {
        error "no Metal5 VDD strap inside the VDD! band of [$inst getName]"
    }
    puts "GRID [$inst getName] [$inst getOrient] has a VDD strap in its VDD! band"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

report_stage power_grid
write_stage
