# Worst setup paths at the slow corner on sign-off's parasitics against the flow's own
set corners slow
foreach name {FLOW_IN COMPARE_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL parasitics: cannot read $::env($name)"
        exit 1
    }
}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set estimate $::env(COMPARE_ESTIMATE)
# A flow that times a path better than sign-off leaves it to the ECO, so
# optimism has the tighter bound. The flow's extraction counts about 0.2 fF
# more than sign-off's on each small net, in couplings to the cells' pins,
# so long paths of small nets read up to 0.15 ns worse at the top.
set optimism $::env(COMPARE_OPTIMISM)
set pessimism $::env(COMPARE_PESSIMISM)
set path_count $::env(COMPARE_PATHS)

# Flow's parasitics
# The flow's SPEF is taken first and read again once the paths are chosen,
# so that both sides of each path come from complete files.
switch $estimate {
    extraction {
        extract_wires
    }
    placement - global_routing {
        if {$estimate eq "global_routing"} {
            set_routing_layers -signal $signal_layers
            global_route
        }
        estimate_parasitics -$estimate -spef_file $::env(FLOW_OUT).slow.spef
    }
    default {
        puts "FAIL parasitics: no estimate named $estimate"
        exit 1
    }
}
set flow_spef $::env(FLOW_OUT).slow.spef

proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {$found eq ""} {
        set found [get_ports -quiet $name]
    }
    return $found
}

# Sign-off's paths
read_spef $::env(COMPARE_SPEF)
set found {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
set paths [lrange [lsort -real -index 0 $found] 0 $path_count-1]
if {[llength $paths] < $path_count} {
    puts "FAIL parasitics: sign-off's parasitics give [llength $paths] setup paths, fewer than $path_count"
    exit 1
}

# The same paths on the flow's
read_spef $flow_spef
set highest -Inf
set lowest Inf
set total 0.0
set total_size 0.0
set index 0
foreach path $paths {
    lassign $path signoff_slack start end
    set ends [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]]
    if {[llength $ends] != 1} {
        puts "FAIL parasitics: no path from $start to $end on the flow's parasitics"
        exit 1
    }
    set flow_slack [get_property [lindex $ends 0] slack]
    set difference [expr {$flow_slack - $signoff_slack}]
    set line [format "path %3d sign-off %7.3f flow %7.3f difference %+.3f ns %s -> %s" \
        [incr index] $signoff_slack $flow_slack $difference $start $end]
    puts $line
    set total [expr {$total + $difference}]
    set total_size [expr {$total_size + abs($difference)}]
    if {$difference > $highest} {
        set highest $difference
        set optimistic_line $line
    }
    if {$difference < $lowest} {
        set lowest $difference
        set pessimistic_line $line
    }
}

set summary [format "%d paths, %s against sign-off's, from %+.3f to %+.3f ns, mean %+.3f ns, mean size %.3f ns, bounds %+.3f and %+.3f ns" \
    $path_count $estimate $lowest $highest [expr {$total / $path_count}] [expr {$total_size / $path_count}] -$pessimism $optimism]
if {$highest > $optimism || $lowest < -$pessimism} {
    puts "FAIL parasitics: $summary"
    puts "most optimistic $optimistic_line"
    puts "most pessimistic $pessimistic_line"
    exit 1
}
puts "PASS parasitics: $summary"
