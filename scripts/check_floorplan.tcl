# Floorplan and scan rules of a placed level, read from its DEF in OpenROAD
source scripts/read_layout.tcl
set level $::env(FLOW_LEVEL)
source flow/${level}_settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

# Targets of the specification
if {$level eq "part"} {
    set target_ratio {1.25 1.25}
    set target_utilization 0.52
    set target_signal_top Metal5
    set target_supply_layers {Metal1 Metal5 TopMetal1}
    set target_orientation {u_mem0 R0 u_mem1 MX u_mem2 R0 u_mem3 MX}
} else {
    set target_ratio {2.8 3.2}
    set target_utilization 0.0
    set target_signal_top TopMetal1
    set target_supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
    set target_orientation {}
}
set target_chains {clk 4 ring_clk 1}
set placed_utilization_max 0.65

set block [read_level_def $::env(FLOW_DEF)]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc rule {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
if {$level eq "part"} {
    set ratio [expr {double([$die dy]) / [$die dx]}]
    set ratio_name "height over width"
} else {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set ratio_name "width over height"
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] ne "sos_part"} {
            set macro_area [expr {$macro_area + $area}]
        }
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# At the top the rows, and so the core of the DEF, cover only the band
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $target_ratio ratio_low ratio_high
rule aspect_ratio [expr {$ratio >= 0.99 * $ratio_low && $ratio <= 1.01 * $ratio_high}] \
    [format "die %.1f x %.1f um, %s %.3f, target %s" [um [$die dx]] [um [$die dy]] $ratio_name $ratio [join $target_ratio { to }]]
if {$level eq "part"} {
    rule start_utilization [expr {abs($start_utilization - $target_utilization) < 0.005}] \
        "the floorplan starts at $start_utilization, target $target_utilization"
}
rule utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $placed_utilization_max}] \
    [format "cells and blocks fill %.1f%% of the core, at most %.0f%% when placed" \
        [expr {100 * $utilization}] [expr {100 * $placed_utilization_max}]]

# Macros: orientation, order and keep-outs
set macro_of [dict create]
foreach macro $macros {
    if {[regexp {u_(mem[0-9]|mem_fit|mem_res|part[0-9])} [$macro getName] -> short]} {
        dict set macro_of u_$short $macro
    }
}
dict for {name orientation} $target_orientation {
    set found [dict exists $macro_of $name]
    set actual [expr {$found ? [[dict get $macro_of $name] getOrient] : "missing"}]
    rule "orientation_$name" [expr {$actual eq $orientation}] "$actual, target $orientation"
}
if {$level eq "part"} {
    # the column stands at the west edge, u_mem0 at the north, pin edges facing in pairs
    set column_ok 1
    set previous ""
    foreach name {u_mem0 u_mem1 u_mem2 u_mem3} {
        if {![dict exists $macro_of $name]} {
            set column_ok 0
            continue
        }
        set box [[dict get $macro_of $name] getBBox]
        if {[$box xMin] != [$core xMin]} {
            set column_ok 0
        }
        if {$previous ne "" && [$box yMax] > [$previous yMin]} {
            set column_ok 0
        }
        set previous $box
    }
    rule sram_column $column_ok "u_mem0 to u_mem3 from north to south on the core's west edge"
}

if {$level eq "top"} {
    # partitions west to east along the north side, 40 to 60 um apart
    set row_ok 1
    set gaps {}
    for {set index 0} {$index < 4} {incr index} {
        if {![dict exists $macro_of u_part$index]} {
            set row_ok 0
            continue
        }
        set box [[dict get $macro_of u_part$index] getBBox]
        if {[$die yMax] - [$box yMax] > [expr {round(20 * $dbu)}]} {
            set row_ok 0
        }
        if {$index > 0 && [dict exists $macro_of u_part[expr {$index - 1}]]} {
            set gap [um [expr {[$box xMin] - [[[dict get $macro_of u_part[expr {$index - 1}]] getBBox] xMax]}]]
            lappend gaps [format %.1f $gap]
            if {$gap < 40 || $gap > 60} {
                set row_ok 0
            }
        }
    }
    rule partition_row $row_ok "u_part0 to u_part3 along the north edge, gaps [join $gaps {, }] um"
    set band_ok 1
    foreach name {u_mem_fit u_mem_res} {
        if {![dict exists $macro_of $name]
            || [[[dict get $macro_of $name] getBBox] yMax] > [[[dict get $macro_of u_part0] getBBox] yMin]} {
            set band_ok 0
        }
    }
    rule band_srams $band_ok "u_mem_fit and u_mem_res in the band below the partitions"

    # five taps a rail on each edge, alternating, a north VDD tap opposite a south VSS tap
    set taps {}
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "side")}]
                lappend taps [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] $net [[$box getTechLayer] getName]]
            }
        }
    }
    set order {}
    foreach edge {north south} {
        set nets {}
        foreach tap [lsort -integer -index 1 $taps] {
            if {[lindex $tap 0] eq $edge && [lindex $tap 3] eq "TopMetal2"} {
                lappend nets [lindex $tap 2]
            }
        }
        lappend order $nets
    }
    rule feed_taps [expr {[lindex $order 0] eq {VDD VSS VDD VSS VDD} && [lindex $order 1] eq {VSS VDD VSS VDD VSS}
        && [llength $taps] == 10}] "north [join [lindex $order 0] -], south [join [lindex $order 1] -], [llength $taps] supply pins"
}

# Pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
proc expected_side {name} {
    if {$::level eq "part"} {
        if {[string match smp_* $name]} { return north }
        if {[string match nbr_out* $name]} { return west }
        if {[string match nbr_in* $name]} { return east }
        return south
    }
    if {[string match smp* $name]} { return north }
    if {$name in {clk rst_n}} { return west }
    return south
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    set wanted [expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? "placed" : [expected_side $name]}]
    set ok [expr {$side eq $wanted}]
    set box [$bterm getBBox]
    if {$ok && $level eq "part" && [string match nbr_* $name]} {
        # the neighbor bus runs at the height of the u_mem0 channel
        set upper [[dict get $macro_of u_mem0] getBBox]
        set lower [[dict get $macro_of u_mem1] getBBox]
        set ok [expr {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]}]
    }
    if {$ok && $level eq "top" && [regexp {^smp([0-3])_} $name -> index]} {
        # each sample stream stands over its own partition
        set part [[dict get $macro_of u_part$index] getBBox]
        set ok [expr {[$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]}]
    }
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "  pin $name on the $side side, expected $wanted"
        }
    }
}
rule pin_sides [expr {$misplaced == 0}] "$misplaced of [llength [$block getBTerms]] pins off their side"

# The top's port row runs along the partitions' north edges inside their
# keep-out, for the north ports' buffers, so its cells are counted apart.
set port_row_low ""
foreach row [$block getRows] {
    if {[$row getName] eq "port_row"} {
        set port_row_low [[$row getBBox] yMin]
    }
}
set intruders 0
set port_row_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {$port_row_low ne "" && [$box yMin] >= $port_row_low} {
        incr port_row_cells
        continue
    }
    foreach macro $macros {
        set keep_out [$macro getBBox]
        set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
        set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
        set x_low [expr {[$keep_out xMin] - $halo_x}]
        set x_high [expr {[$keep_out xMax] + $halo_x}]
        set y_low [expr {[$keep_out yMin] - $halo_y}]
        set y_high [expr {[$keep_out yMax] + $halo_y}]
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
rule keep_out [expr {$intruders == 0}] "$intruders cells inside the macros' keep-outs of $macro_halo um, $port_row_cells cells in the port row"

# Routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
set target_level [[[$block getTech] findLayer $target_signal_top] getRoutingLevel]
rule signal_layers [expr {$high_pins == 0 && $top_level <= $target_level}] \
    "signals routed on $signal_layers, allowed up to $target_signal_top, $high_pins signal pins above $top_signal"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set name [[$sbox getTechLayer] getName]
                if {$name ni $supply_layers} {
                    lappend supply_layers $name
                }
            }
        }
    }
}
set stray {}
foreach name $supply_layers {
    if {$name ni $target_supply_layers} {
        lappend stray $name
    }
}
rule supply_layers [expr {[llength $stray] == 0 && [llength $supply_layers] > 0}] \
    "supply wires on [join [lsort $supply_layers] {, }], allowed [join $target_supply_layers {, }]"

# Scan chains
# Each chain is traced from its scan_in port through SCD and Q to its
# scan_out port, and every flop on it must share one clock root. At the top
# the scan_in port must lead straight into u_part0, and the top's own flops
# come after u_part3, so that stitching leaves every partition pin as the
# RTL wires it.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set driver_inst [$driver getInst]
        set master_name [[$driver_inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
            set net [[$driver_inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
            set net [[$driver_inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
            foreach output [$buffer getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $loads
}
proc block_input {net pin} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq $pin} {
            return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [block_input [$output getNet] $pin]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A synchronizer's first stage takes its D from a tie cell or from a flop on
# another clock, and its Q drives the D of a second stage on its own clock.
proc is_first_stage {inst} {
    set root [clock_root $inst]
    set from_other_side 0
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
        return 0
    }
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set name [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $name]} {
            set from_other_side 1
        } elseif {[string match sg13g2_sdf* $name] && [clock_root $driver] ne $root} {
            set from_other_side 1
        }
    }
    if {!$from_other_side} {
        return 0
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]
            && [clock_root $load] eq $root} {
            return 1
        }
    }
    return 0
}

# Spare flops stay off the chains, so they are counted apart
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* $name]} {
        incr spare_flops
    } elseif {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_df} $name]} {
        incr plain_flops
    }
}
rule scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, $plain_flops flops without scan, $spare_flops spare flops"

rule chain_settings [expr {$scan_chains eq $target_chains}] "the flow stitches {$scan_chains}, target {$target_chains}"
set chain_index 0
set chained 0
dict for {clock count} $target_chains {
    for {set k 0} {$k < $count} {incr k} {
        set bterm [$block findBTerm "scan_in\[$chain_index\]"]
        set length 0
        set clocks {}
        set ok [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL"}]
        set net [expr {$ok ? [$bterm getNet] : "NULL"}]
        set last ""
        set partitions {}
        set own_first 0
        while {$ok} {
            set loads [scan_loads $net]
            if {[llength $loads] == 1} {
                set last [lindex $loads 0]
                incr length
                set root [clock_root $last]
                if {$root ni $clocks} {
                    lappend clocks $root
                }
                set net [[$last findITerm Q] getNet]
                if {$net eq "NULL" || $length > 100000} {
                    set ok 0
                }
                continue
            }
            # at the top the chain goes on through each partition's own chain
            set block_pin [block_input $net "scan_in\[$chain_index\]"]
            if {$block_pin eq "" || [llength $partitions] > 8} {
                break
            }
            if {$length > 0} {
                set own_first 1
            }
            lappend partitions [[$block_pin getInst] getName]
            set net [[[$block_pin getInst] findITerm "scan_out\[$chain_index\]"] getNet]
            if {$net eq "NULL"} {
                set ok 0
            }
        }
        set wanted_partitions [expr {$level eq "top" ? {u_part0 u_part1 u_part2 u_part3} : {}}]
        set ends [expr {$ok && $partitions eq $wanted_partitions && !$own_first
            && [reaches_port $net "scan_out\[$chain_index\]"]}]
        set first_stage 0
        if {$last ne ""} {
            set first_stage [is_first_stage $last]
        }
        set through ""
        if {[llength $partitions] > 0} {
            set through [expr {$own_first ? " with own flops ahead of" : " after"}]
            append through " [join $partitions {, }]"
        }
        rule "scan_chain_$chain_index" [expr {$ends && $length > 0 && $clocks eq [list $clock] && !$first_stage}] \
            "$length flops$through from scan_in\[$chain_index\] to scan_out\[$chain_index\] on [join $clocks {, }], expected $clock[expr {$first_stage ? {, ends on a synchronizer} : {}}]"
        incr chained $length
        incr chain_index
    }
}
rule scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the $chain_index chains"

if {$failures > 0} {
    puts "CHECK FAILED: $failures rules broken in $::env(FLOW_DEF)"
    exit 1
}
puts "CHECK PASSED: $::env(FLOW_DEF)"
