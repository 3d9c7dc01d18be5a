# Metal-only ECO on a level's final database
set corners {slow fast}
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $trunk_layers

# Names as the netlist writes them, or with the brackets escaped as the database keeps them
proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# Change file
set change_path $::env(ECO_CHANGE)
set change_file [open $change_path]
set gates {}
set connections {}
set line_number 0
while {[gets $change_file line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} {
        continue
    }
    set where "$change_path:$line_number"
    switch -- [lindex $words 0] {
        gate {
            if {[llength $words] < 4} {
                error "ECO FAIL $where: a gate needs a function, an output net and at least one PIN=NET"
            }
            set pins {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $word -> pin net_name]} {
                    error "ECO FAIL $where: '$word' is not PIN=NET"
                }
                if {[dict exists $pins $pin]} {
                    error "ECO FAIL $where: pin $pin is given twice"
                }
                dict set pins $pin $net_name
            }
            lappend gates [list $where [lindex $words 1] [lindex $words 2] $pins]
        }
        connect {
            if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin]} {
                error "ECO FAIL $where: a connection is 'connect INSTANCE/PIN NET'"
            }
            lappend connections [list $where $inst_name $pin [lindex $words 2]]
        }
        default {
            error "ECO FAIL $where: '[lindex $words 0]' is neither gate nor connect"
        }
    }
}
close $change_file
if {[llength $gates] + [llength $connections] == 0} {
    error "ECO FAIL $change_path holds no change"
}
puts "ECO $change_path: [llength $gates] gates, [llength $connections] connections"

# Start state
# Every instance, fill cells too, keeps its master, place, orientation and status.
set start_count 0
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    incr start_count
}

# Spare cells
# A spare is free while its inputs all hang on its own island's tie nets and
# its output is open.
set free_count {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(r\d+c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind] || $kind eq "tielo"} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${island}_lo_* [$net getName]])} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            set free 0
        }
    }
    if {$free} {
        lappend free_spares($kind) $inst
        lappend free_spares([[$inst getMaster] getName]) $inst
        dict incr free_count $kind
    }
}
puts "ECO free spares by function: $free_count"
set touched {}

# Connections change only by way of this procedure, which lifts dont_touch
# from the instance and both nets for the move and sets it back after it.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    set held {}
    foreach object [list $inst $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old_net getName] $old_net
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

global_route -start_incremental

# New nets
foreach gate $gates {
    lassign $gate where function output_name pins
    set net [find_object Net $output_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output_name]
    } elseif {[$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]] > 0} {
        error "ECO FAIL $where: output net $output_name has a driver already"
    }
}

# Reconnections
foreach connection $connections {
    lassign $connection where inst_name pin net_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO FAIL $where: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [find_object Net $net_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "ECO FAIL $where: $inst_name has no input pin $pin"
    }
    if {$net eq "NULL"} {
        error "ECO FAIL $where: no net $net_name"
    }
    move_pin $iterm $net
    puts "ECO $where: $inst_name/$pin on $net_name"
}

# Gates on spares
# Each gate takes the free spare of its function whose centre lies nearest,
# by Manhattan distance, to the centroid of the pins already on its nets.
# Gates are taken in the order of the file, so the second of a pair sees the
# first one's output pin.
set used {}
set gate_index 0
foreach gate $gates {
    lassign $gate where function output_name pins
    incr gate_index
    if {![info exists free_spares($function)] || [llength $free_spares($function)] == 0} {
        error "ECO FAIL $where: no free spare of function $function"
    }
    set nets {}
    dict for {pin net_name} $pins {
        set net [find_object Net $net_name]
        if {$net eq "NULL"} {
            error "ECO FAIL $where: no net $net_name"
        }
        dict set nets $pin $net
    }
    set output_net [find_object Net $output_name]

    set sum_x 0.0
    set sum_y 0.0
    set pin_count 0
    foreach net [concat [dict values $nets] [list $output_net]] {
        foreach iterm [$net getITerms] {
            lassign [centre_of [$iterm getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr pin_count
        }
        foreach bterm [$net getBTerms] {
            lassign [centre_of [$bterm getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr pin_count
        }
    }
    if {$pin_count == 0} {
        error "ECO FAIL $where: the gate's nets hold no pin to place it by"
    }
    set centroid_x [expr {$sum_x / $pin_count}]
    set centroid_y [expr {$sum_y / $pin_count}]

    set best NULL
    set best_distance Inf
    foreach spare $free_spares($function) {
        if {[dict exists $used [$spare getName]]} {
            continue
        }
        lassign [centre_of [$spare getBBox]] x y
        set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "ECO FAIL $where: every spare of function $function is taken"
    }
    set spare $best
    set spare_name [$spare getName]
    dict set used $spare_name $gate_index

    dict for {pin net} $nets {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "ECO FAIL $where: [[$spare getMaster] getName] has no input pin $pin"
        }
        move_pin $iterm $net
    }
    set output ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    move_pin $output $output_net
    lassign [$spare getLocation] x y
    puts [format "ECO %s: %s %s on %s (%s) at %.2f %.2f um, %.1f um from its %d pins" $where $function $output_name \
        $spare_name [[$spare getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$best_distance / $dbu}] $pin_count]
}

# Every output net has exactly one driver now
foreach gate $gates {
    set net [find_object Net [lindex $gate 2]]
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    if {$drivers != 1 || [llength [$net getBTerms]] > 0} {
        error "ECO FAIL [lindex $gate 0]: net [$net getName] has $drivers drivers"
    }
}

# Touched nets
# Each net that gained or lost a pin loses its wire, the spares' tie nets
# too, and is routed again. A net left with one pin is reported, since its
# driver then runs open.
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        puts "ECO note: net $name is left with [expr {[$net getITermCount] + [$net getBTermCount]}] pin"
    }
}
puts "ECO [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

global_route -end_incremental
route_in_detail $::env(FLOW_OUT).drc.rpt
set antenna_count [check_antennas -report_file $::env(FLOW_OUT).antennas.rpt]

# Checks of the stage
set end_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_place($name)]} {
        error "ECO FAIL instance $name was added"
    }
    if {$start_place($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]} {
        error "ECO FAIL instance $name changed master, place, orientation or status"
    }
    incr end_count
}
if {$end_count != $start_count} {
    error "ECO FAIL [expr {$start_count - $end_count}] instances were removed"
}
set unrouted {}
foreach {name net} $touched {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "ECO FAIL nets without wires after the route: $unrouted"
}
if {[file size $::env(FLOW_OUT).drc.rpt] > 0} {
    error "ECO FAIL the router left violations in $::env(FLOW_OUT).drc.rpt"
}
if {$antenna_count != 0} {
    error "ECO FAIL $antenna_count antenna violations in $::env(FLOW_OUT).antennas.rpt"
}
puts "ECO $end_count instances kept in place, [dict size $used] spares used, [dict size $touched] nets routed again, no violation"

# Database, DEF, netlists and the spares used
write_stage
write_verilog -include_pwr_gnd $::env(FLOW_OUT)_supply.v
set list [open [file dirname $::env(FLOW_OUT)]/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
    puts $list $name
}
close $list
set list [open [file dirname $::env(FLOW_OUT)]/nets_routed.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $list [string map {\\ {}} $name]
}
close $list
