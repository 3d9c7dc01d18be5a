# Libraries, settings and the previous stage's database
set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $block_masters {
    if {[string match RM_IHPSG13_* $master]} {
        read_lef $platform/lef/$master.lef
    }
}
if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
}

# Liberty by corner
# A stage that sets corners before it sources this file is timed at each of
# them, and the slow corner alone is read otherwise. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
set corner_suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    lassign [dict get $corner_suffixes $corner] cell_suffix sram_suffix
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option $platform/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $block_masters {
        if {[string match RM_IHPSG13_* $master]} {
            read_liberty {*}$corner_option $platform/lib/${master}_$sram_suffix.lib
        }
    }
    if {[info exists ::env(PART_LIB)]} {
        if {[llength $corners] > 1} {
            read_liberty {*}$corner_option $::env(PART_LIB_[string toupper $corner])
        } else {
            read_liberty $::env(PART_LIB)
        }
    }
}

if {[info exists ::env(FLOW_IN)]} {
    read_db $::env(FLOW_IN)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints of a mode, the functional one unless named, with OCV on top
proc read_constraints {{mode func}} {
    set ::mode $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(FLOW_SDC)
    # In shift the tester's resets reach their synchronizers against a clock
    # reference that moves into the partitions once both levels are timed
    # together, so the repair holds those ends to a larger uncertainty.
    # A pin's uncertainty outlives read_sdc, so the other modes unset it.
    if {[info exists ::reset_sync_hold_uncertainty]} {
        set sync_clocks [get_pins $::reset_sync_clock_pins]
        if {$mode eq "shift"} {
            set_clock_uncertainty -hold $::reset_sync_hold_uncertainty $sync_clocks
        } else {
            unset_clock_uncertainty -hold $sync_clocks
        }
    }
    # Timed flat, the outputs' minimum delay counts from a register of the
    # partitions, whose clock arrives later than the top's, so the repair
    # holds the result and core scan outputs to a larger margin. Their delays are set again
    # at each read, so the margin does not add up. A view keeps the SDC's.
    if {[info exists ::output_hold_margin] && !([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
        if {![info exists ::core_arrival]} {
            error "read_constraints: $::env(FLOW_SDC) sets no core_arrival for the outputs' hold margin"
        }
        set_output_delay {*}$::core_arrival -min [expr {-$::output_hold_margin}] [concat $::result_outputs $::core_scan_out]
    }
    set_timing_derate -early [expr {1.0 - $::ocv_derate}]
    set_timing_derate -late [expr {1.0 + $::ocv_derate}]
    set_wire_parasitics
}

# Wire parasitics by corner
# Sign-off extracts with the kit's rules and takes 1.12 times the extracted
# capacitance at the slow corner and 0.88 times at the fast one. The flow's
# estimates and extraction do the same at every stage, with one corner or
# several.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Vias take the technology LEF's resistance in ohms, as at sign-off. The
# platform's script gives them a tenth of it, and the value stays in the
# database, where the extraction reads it too.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Estimates
# The layers keep the platform's values, with their capacitance scaled by
# the level's layer_capacitance_scale. Signal wires at placement take the
# level's signal_wire_rc. Both are fitted to sign-off's extraction of the
# routed level.
set platform_layer_rc {}
set file [open $platform/setRC.tcl]
foreach command [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $command -> layer ohms farads]} {
        lappend platform_layer_rc [list $layer $ohms $farads]
    } elseif {[regexp {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $command -> ohms farads]} {
        set platform_clock_rc [list $ohms $farads]
    }
}
close $file

proc set_wire_parasitics {} {
    foreach corner $::corners {
        set scale [dict get $::corner_capacitance $corner]
        set corner_option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        foreach layer_rc $::platform_layer_rc {
            lassign $layer_rc layer ohms farads
            set_layer_rc -layer $layer -resistance $ohms \
                -capacitance [expr {$farads * $::layer_capacitance_scale * $scale}] {*}$corner_option
        }
        lassign $::platform_clock_rc ohms farads
        set_wire_rc -clock -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$corner_option
        lassign $::signal_wire_rc ohms farads
        set_wire_rc -signal -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$corner_option
        dict for {layer ohms} $::via_resistance {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] {*}$corner_option
        }
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Extraction by corner
# The extraction is written once and read back at each corner with its
# capacitance unit scaled as above, which is how sign-off's own files
# differ by corner. Only the slow corner's file is kept.
proc extract_wires {} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    set nominal $::env(FLOW_OUT).spef
    write_spef $nominal
    foreach corner $::corners {
        set scaled $::env(FLOW_OUT).$corner.spef
        scale_spef $nominal $scaled [dict get $::corner_capacitance $corner]
        if {[llength $::corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
        if {$corner ne "slow"} {
            file delete $scaled
        }
    }
    file delete $nominal
}

proc scale_spef {from to factor} {
    set in [open $from]
    set out [open $to w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $factor}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        error "no *C_UNIT line in $from"
    }
    fcopy $in $out
    close $in
    close $out
}

proc micron {value} {
    return [expr {round($value * $::dbu)}]
}

# Detailed routing on the signal layers, with the stage's seed
proc route_in_detail {drc_report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -or_seed $::env(SEED)
}

# Hold on extracted wires in both modes, without moving placed cells.
# Returns the worst hold slack in shift.
proc repair_routed_hold {} {
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves
    read_constraints shift
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves
    set shift_hold [sta::worst_slack -min]
    read_constraints
    return $shift_hold
}

# Instances of a master, by query
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Fenced regions
# A region admits only its own group, so the cells that repair or the clock
# tree add beside its members would be pushed out of it at legalization. A
# step that adds cells takes the regions away first and makes them again
# after, with its old members and every cell whose centre then lies inside.
# A buffer or inverter that the repair has moved out of the region is left
# out, because legalization would pull it back across the die (5.1 mm for a
# reset buffer once).
proc open_regions {} {
    set ::fences {}
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set boxes {}
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set members {}
        foreach inst [$group getInsts] {
            lappend members [$inst getName]
        }
        lappend ::fences [list [$region getName] [$region getRegionType] [$group getName] $boxes $members]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

proc close_regions {} {
    foreach fence $::fences {
        lassign $fence region_name region_type group_name boxes members
        set region [odb::dbRegion_create $::block $region_name]
        $region setRegionType $region_type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $group_name]
        set kept 0
        set left 0
        foreach name $members {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) && ![inside $inst $boxes]} {
                incr left
                continue
            }
            $group addInst $inst
            incr kept
        }
        set joined 0
        foreach inst [$::block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [is_spare $inst]} {
                continue
            }
            if {[inside $inst $boxes]} {
                $group addInst $inst
                incr joined
            }
        }
        puts "REGION $region_name keeps $kept cells, leaves out $left moved buffers and takes in $joined more"
    }
    set ::fences {}
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc inside {inst boxes} {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
            return 1
        }
    }
    return 0
}

proc report_stage {stage} {
    set core [$::block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        if {[$master isBlock] && [$master getName] eq "sos_part"} {
            set core_area [expr {$core_area - $area}]
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "STAGE %s cells %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization_pct %.1f" \
        $stage $cells $cell_area $macro_area $core_area $utilization]
}

# Parasitics come from the placement unless the stage has better ones
# (global_routing) or has read them already (none).
proc report_timing_summary {stage {parasitics placement}} {
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "TIMING %s worst_slack_ns %.3f wns_ns %.3f tns_ns %.2f hold_ns %.3f" $stage \
        $wns [expr {min(0.0, $wns)}] $tns $hold]
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            puts [format "TIMING %s corner %s setup_ns %.3f hold_ns %.3f" $stage $corner \
                [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
        }
    }
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout cap} -digits 3
}

proc write_stage {} {
    write_db $::env(FLOW_OUT).odb
    write_def $::env(FLOW_OUT).def
    write_verilog $::env(FLOW_OUT).v
}
