# Top power grid and feed
source flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set supply(VDD) [$block findNet VDD]
set supply(VSS) [$block findNet VSS]

# Strap places
# The partitions' TopMetal1 supply pins repeat at the strap pitch across
# the whole row, and the band's straps and the feed continue that pattern.
set core [$block getCoreArea]
set part [lindex [instances_of sos_part] 0]
set part_box [$part getBBox]
foreach net {VDD VSS} {
    set first($net) ""
    foreach mterm [[$part getMaster] getMTerms] {
        if {[$mterm getName] ne $net} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [[$part getMaster] getHeight] / 2} {
                    continue
                }
                set x [expr {[$part_box xMin] + [$box xMin]}]
                if {$first($net) eq "" || $x < $first($net)} {
                    set first($net) $x
                    set pin_width [$box getDX]
                }
            }
        }
    }
    if {$first($net) eq ""} {
        error "sos_part has no TopMetal1 $net pin"
    }
}
set pitch [micron $strap_pitch]
if {$pin_width != [micron $strap_width]} {
    error "sos_part's supply pins are [expr {double($pin_width) / $dbu}] um wide, the feed's straps $strap_width um"
}
# The strap offset counts to the strap's centre
set band_offset [expr {double(($first(VDD) - [$core xMin]) % $pitch + $pin_width / 2) / $dbu}]
if {($first(VSS) - $first(VDD)) % $pitch != $pitch / 2} {
    error "sos_part's VSS pins are not half a pitch east of its VDD pins"
}

# Band grid
# Metal1 rails drop from TopMetal1 straps on the partitions' pattern, and
# the SRAMs' Metal4 pins are crossed by Metal5 straps that drop from the
# same TopMetal1 straps.
define_pdn_grid -name band -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid band -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid band -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $band_offset
add_pdn_connect -grid band -layers {Metal1 TopMetal1}

define_pdn_grid -name band_sram -macro -cells $sram_master -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid band_sram -layer Metal5 -width $band_sram_strap_width -spacing $band_sram_strap_spacing \
    -pitch $band_sram_strap_pitch -offset $band_sram_strap_offset
add_pdn_connect -grid band_sram -layers {Metal4 Metal5}
add_pdn_connect -grid band_sram -layers {Metal5 TopMetal1}

# Feed
# TopMetal2 straps run north to south over every strap place, against the
# layer's own direction, so they are drawn here as wires. The core is cut
# into five strips. Along each edge a spine in each strip joins the straps of
# its tap's net, and the other net's straps of that strip stop short of it
# and are fed from the opposite edge, whose tap in that strip is of that net.
set layer [[$block getTech] findLayer TopMetal2]
set die [$block getDieArea]
set strip_width [expr {[$core dx] / $feed_taps}]
set spine [micron $feed_spine_height]
set clearance [micron $feed_spine_gap]
foreach net {VDD VSS} {
    set swire($net) [odb::dbSWire_create $supply($net) ROUTED]
    set bterm($net) [$block findBTerm $net]
    if {$bterm($net) eq "NULL"} {
        set bterm($net) [odb::dbBTerm_create $supply($net) $net]
        $bterm($net) setIoType INOUT
        $bterm($net) setSigType [$supply($net) getSigType]
    }
}
for {set strip 0} {$strip < $feed_taps} {incr strip} {
    set low [expr {[$core xMin] + $strip * $strip_width}]
    set high [expr {$strip == $feed_taps - 1 ? [$core xMax] : $low + $strip_width}]
    set north_net [lindex $feed_north $strip]
    set south_net [lindex $feed_south $strip]
    set middle [expr {($low + $high) / 2}]
    set half_tap [expr {[micron $feed_tap_width] / 2}]

    # Straps of the strip, at the partitions' supply pins
    foreach net {VDD VSS} {
        set straps($net) {}
        set x [expr {$first($net) - (($first($net) - $low) / $pitch) * $pitch}]
        if {$x < $low} {
            incr x $pitch
        }
        for {} {$x + $pin_width <= $high} {incr x $pitch} {
            if {$x >= [$core xMin] && $x + $pin_width <= [$core xMax]} {
                lappend straps($net) $x
            }
        }
    }

    # A spine reaches over every strap of its own net in the strip, so no
    # strap ends beside the spine's end.
    foreach net [list $north_net $south_net] y_low [list [expr {[$die yMax] - $spine}] [$die yMin]] {
        set spine_low [expr {$low + $clearance / 2}]
        set spine_high [expr {$high - $clearance / 2}]
        if {[llength $straps($net)] > 0} {
            set spine_low [expr {min($spine_low, [lindex $straps($net) 0])}]
            set spine_high [expr {max($spine_high, [lindex $straps($net) end] + $pin_width)}]
        }
        odb::dbSBox_create $swire($net) $layer $spine_low $y_low $spine_high [expr {$y_low + $spine}] STRIPE
        set bpin [odb::dbBPin_create $bterm($net)]
        odb::dbBox_create $bpin $layer [expr {$middle - $half_tap}] $y_low [expr {$middle + $half_tap}] [expr {$y_low + $spine}]
        $bpin setPlacementStatus FIRM
    }
    foreach net {VDD VSS} {
        if {$net eq $north_net} {
            set y_low [expr {[$die yMin] + $spine + $clearance}]
            set y_high [$die yMax]
        } else {
            set y_low [$die yMin]
            set y_high [expr {[$die yMax] - $spine - $clearance}]
        }
        foreach x $straps($net) {
            odb::dbSBox_create $swire($net) $layer $x $y_low [expr {$x + $pin_width}] $y_high STRIPE
        }
    }
}

# The port row's rails pass over the partitions without a via, since no
# strap may come closer to them than the TopMetal1 spacing. They are fed
# in the gaps, which is enough for the port buffers' small current.

# The feed straps drop to the partitions' pins and to the band's straps
define_pdn_grid -name feed -existing
add_pdn_connect -grid feed -layers {TopMetal1 TopMetal2}
define_pdn_grid -name partitions -macro -cells sos_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

report_stage power_grid
write_stage
