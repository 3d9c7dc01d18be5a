# Checks that stop the continuous flow: constraints that match nothing,
# unconstrained endpoints, registers without a clock, illegal macros and
# unconnected supplies
source flow/load.tcl

# Every object query of the constraints must find something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename original_$query $query
}

set failures 0
proc verdict {name passed detail} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}

foreach query $unmatched {
    puts "  matches nothing: $query"
}
verdict constraints_match [expr {[llength $unmatched] == 0}] "[llength $unmatched] queries of the constraints match nothing"

set constrained [check_setup -verbose -unconstrained_endpoints -generated_clocks -loops]
verdict endpoints_constrained $constrained "every endpoint is constrained"

# Register clocks
# A spare flop's clock is tied low by a tie cell of its own island, so it is
# the one register that may go without a clock.
set unclocked 0
set tied_spares 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] > 0} {
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set island [lindex [split [$inst getName] _] 1]
    if {[is_spare $inst] && $net ne "NULL" && [string match spare_${island}_lo_* [$net getName]]} {
        incr tied_spares
        continue
    }
    incr unclocked
    if {$unclocked <= 5} {
        puts "  [get_full_name $pin] has no clock"
    }
}
verdict register_clocks [expr {$unclocked == 0}] "$unclocked registers without a clock, $tied_spares spare flops tied off"

# Macros
set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set problem ""
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set problem "is [$inst getPlacementStatus], not fixed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set problem "lies outside the die"
    } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        set problem "is off the manufacturing grid"
    } else {
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
                && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                set problem "overlaps [$other getName]"
            }
        }
    }
    if {$problem ne ""} {
        puts "  [$inst getName] $problem"
        incr bad_macros
    }
}
verdict macros_legal [expr {$bad_macros == 0}] "$bad_macros of [llength $macros] macros illegal"

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 5} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins supply pins without a net"
# Cells are not on their rows before detailed placement, so the grid is
# judged as drawn and each cell by its supply pins above.
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict "grid_$net" $connected [expr {$connected ? "every shape of $net is joined" : $message}]
}

if {$failures > 0} {
    error "$failures flow checks failed"
}
puts "FLOW CHECKS PASSED"
