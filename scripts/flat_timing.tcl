# Timing of the top with its four partitions read as netlists, one mode a session, slow and fast corners
set platform $::env(PLATFORM_DIR)
source scripts/annotation.tcl
set mode $::env(FLAT_MODE)
set corners {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C}

foreach name {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_SDC} {
    if {![file readable $::env($name)]} {
        puts "FAIL flat_timing: cannot read $::env($name)"
        exit 1
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}
define_corners slow fast
foreach {name cells memories} $corners {
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
    foreach sram $srams {
        read_liberty -corner $name $platform/lib/${sram}_$memories.lib
    }
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design -hier sos_top

# Parasitics and clocks
# Each partition copy takes the partition's own extraction under its instance name. Without
# extraction the clocks stay ideal, since neither level's tree is then in the netlists.
set routed [expr {[info exists ::env(FLAT_TOP_PARASITICS)] && $::env(FLAT_TOP_PARASITICS) ne ""}]
if {$routed} {
    foreach {name cells memories} $corners {
        read_spef -corner $name $::env(FLAT_TOP_PARASITICS)/$cells.spef
        foreach index {0 1 2 3} {
            read_spef -corner $name -path u_part$index $::env(FLAT_PART_PARASITICS)/$cells.spef
        }
    }
    set ::clock_tree_built 1
    puts "flat timing, mode $mode: extracted parasitics, propagated clocks"

    # Every partition copy must take its parasitics: a reader that cannot follow the instance path
    # leaves the nets bare without an error.
    # The outputs of unused spare cells drive no net, so they are not counted.
    lassign [unannotated_drivers flat_timing] bare open
    set nets [llength [get_nets -hierarchical *]]
    puts "flat timing: $bare drivers of nets without parasitics, $open outputs that drive no net, of $nets nets"
    if {$bare > 0.01 * $nets} {
        puts "FAIL flat_timing: parasitics reach all but $bare of $nets nets"
        exit 1
    }
} else {
    set ::clock_tree_built 0
    puts "flat timing, mode $mode: no parasitics and ideal clocks, so every slack is an estimate"
}
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)

# Worst paths
set failures 0
foreach {name cells memories} $corners {
    foreach {check delay} {setup max hold min} {
        set slack [sta::worst_slack -corner $name -$delay]
        set total [sta::total_negative_slack -corner $name -$delay]
        set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s flat_%s_%s_%s: worst slack %.3f ns, total negative %.3f ns" $verdict $check $mode $name $slack $total]
        report_checks -corner $name -path_delay $delay -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 3
    }
}

# Recovery and removal
# Every register that a reset reaches has both checks in either mode: behind the synchronizers in
# func, and from the tester's pins through every bypass in shift. A mode in which the timer finds
# none has lost the resets' timing.
foreach {name cells memories} $corners {
    foreach {check delay} {recovery max removal min} {
        set paths [find_timing_paths -path_group asynchronous -path_delay $delay -corner $name -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL flat_${check}_${mode}_$name: no $check check"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s flat_%s_%s_%s: worst slack %.3f ns at %s" $verdict $check $mode $name $slack \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Neighbor bus
# nbr_out of u_part<i+1> launches on that partition's tree and nbr_in of u_part<i> captures on its own.
foreach index {0 1 2} {
    set sender u_part[expr {$index + 1}]
    set receiver u_part$index
    set pins [get_pins $receiver/nbr_in*]
    if {[llength $pins] == 0} {
        puts "FAIL neighbor_hold_$receiver: no pins $receiver/nbr_in"
        incr failures
        continue
    }
    foreach {name cells memories} $corners {
        set paths [find_timing_paths -path_delay min -through $pins -corner $name -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL neighbor_hold_${receiver}_$name: no timed path from $sender/nbr_out to $receiver/nbr_in"
            incr failures
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s neighbor_hold_%s_%s: hold margin %.3f ns from %s/nbr_out to %s/nbr_in" $verdict $receiver $name $slack $sender $receiver]
    }
    report_checks -path_delay min -through $pins -corner fast -digits 3
}

if {$failures > 0} {
    puts "FLAT TIMING FAIL: mode $mode, $failures checks"
    exit 1
}
puts "FLAT TIMING PASS: mode $mode"
