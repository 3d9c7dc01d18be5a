# Idle against full-load power of the top and its four partitions, from the bench's activity
set platform $::env(PLATFORM_DIR)
source scripts/annotation.tcl
set corner $::env(POWER_CORNER)
set scope $::env(POWER_SCOPE)
set limit 0.15

foreach name {POWER_TOP_NETLIST POWER_PART_NETLIST POWER_SDC POWER_IDLE_SAIF POWER_PEAK_SAIF} {
    if {![file readable $::env($name)]} {
        puts "FAIL idle_power: cannot read $::env($name)"
        exit 1
    }
}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $platform/lib/${sram}_$corner.lib
}
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_PART_NETLIST)
link_design sos_top

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Parasitics
# Each partition copy takes the partition's own extraction under its instance name.
set estimate ""
if {[info exists ::env(POWER_TOP_PARASITICS)] && $::env(POWER_TOP_PARASITICS) ne ""} {
    read_spef $::env(POWER_TOP_PARASITICS)/$corner.spef
    foreach index {0 1 2 3} {
        read_spef -path u_part$index $::env(POWER_PART_PARASITICS)/$corner.spef
    }
    set basis "extracted parasitics"

    # Every partition copy must take its parasitics: a reader that cannot follow the instance path
    # leaves the nets bare without an error.
    # The outputs of unused spare cells drive no net, so they are not counted.
    lassign [unannotated_drivers idle_power] bare open
    set nets [llength [get_nets -hierarchical *]]
    if {$bare > 0.01 * $nets} {
        puts "FAIL idle_power: parasitics reach all but $bare of $nets nets"
        exit 1
    }
} else {
    set basis "no parasitics: wire capacitance is left out, so every figure is an estimate"
    set estimate ", estimate without parasitics"
}
puts "power at $corner, $basis"

proc driver_pins {path} {
    set count 0
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string first "(T0 " $line] >= 0} {
            incr count
        }
    }
    close $stream
    return $count
}

# Power of each window
# design_power gives internal, switching, leakage and total for the whole design,
# then for the sequential, combinational, clock, macro and pad groups.
set failures 0
foreach window {idle peak} {
    set path $::env(POWER_[string toupper $window]_SAIF)
    set written [driver_pins $path]
    sta::redirect_string_begin
    read_saif -scope $scope $path
    set said [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $said -> annotated] || $written == 0} {
        puts "FAIL idle_power: no activity read from $path"
        exit 1
    }
    if {$annotated < 0.95 * $written} {
        puts "FAIL idle_power: activity on $annotated of $written driver pins of $path"
        incr failures
    }
    report_power
    set groups [sta::design_power [sta::cmd_scene]]
    set cells [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
    set macros [lindex $groups 19]
    set total [lindex $groups 3]
    set power($window) $cells
    puts [format "WINDOW %-5s cells_mw %8.3f macros_mw %8.3f total_mw %8.3f driver_pins %d of %d" \
        $window [expr {1e3 * $cells}] [expr {1e3 * $macros}] [expr {1e3 * $total}] $annotated $written]
}

if {$power(peak) <= 0.0} {
    puts "FAIL idle_power: no standard-cell power at full load"
    exit 1
}
set share [expr {$power(idle) / $power(peak)}]
set verdict [expr {$share <= $limit && $failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s idle_power: standard-cell power idle %.3f mW is %.1f%% of %.3f mW at full load, limit %.0f%%%s" \
    $verdict [expr {1e3 * $power(idle)}] [expr {100.0 * $share}] [expr {1e3 * $power(peak)}] [expr {100.0 * $limit}] $estimate]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
