# Libraries, settings and the previous stage's database
set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $block_masters {
    if {[string match RM_IHPSG13_* $master]} {
        read_lef $platform/lef/$master.lef
        read_liberty $platform/lib/${master}_slow_1p08V_125C.lib
    }
}
if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
    read_liberty $::env(PART_LIB)
}

if {[info exists ::env(FLOW_IN)]} {
    read_db $::env(FLOW_IN)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints of the functional mode at the slow corner, with OCV on top
proc read_constraints {} {
    set ::mode func
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(FLOW_SDC)
    set_timing_derate -early [expr {1.0 - $::ocv_derate}]
    set_timing_derate -late [expr {1.0 + $::ocv_derate}]
    source $::platform/setRC.tcl
}

proc micron {value} {
    return [expr {round($value * $::dbu)}]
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

proc report_timing_summary {stage} {
    estimate_parasitics -placement
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "TIMING %s worst_slack_ns %.3f wns_ns %.3f tns_ns %.2f hold_ns %.3f" $stage \
        $wns [expr {min(0.0, $wns)}] $tns $hold]
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout cap} -digits 3
}

proc write_stage {} {
    write_db $::env(FLOW_OUT).odb
    write_def $::env(FLOW_OUT).def
    write_verilog $::env(FLOW_OUT).v
}
