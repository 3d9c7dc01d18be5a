# A routed level for the trunk scripts, the trunk rule and the trunk nets of each clock (see clock_trunks.tcl)
set lowest_layer Metal3
set width_factor 2.0
# A wire that lies within this distance of a pin on its net is taken as the pin's access, on any layer,
# because the router reaches a cell's Metal1 pin or a narrow port through short default-width pieces.
set access_um 2.0

set level $::env(TRUNK_LEVEL)
foreach path [concat $::env(TRUNK_LEF) [list $::env(TRUNK_DEF)]] {
    if {![file readable $path]} {
        puts "FAIL $check_name: cannot read $path"
        exit 1
    }
}
foreach lef $::env(TRUNK_LEF) {
    read_lef $lef
}
read_def $::env(TRUNK_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set lowest_level [[$tech findLayer $lowest_layer] getRoutingLevel]

# Each routed segment of a net's wire, as VAR in BODY
proc foreach_segment {net var body} {
    upvar 1 $var shape
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isSegment]} {
                continue
            }
            set code [catch {uplevel 1 $body} result]
            if {$code == 1 || $code == 2} {
                odb::delete_dbWirePathItr $paths
                return -code $code $result
            }
        }
    }
    odb::delete_dbWirePathItr $paths
}

proc kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    set name [$master getName]
    if {[regexp {^sg13g2_s?lgcp_} $name]} {
        return gate
    }
    if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        return buffer
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Trunk nets
# A net is trunk when it leads through buffers (and, at the top, through the
# root gates) to one of the clock's ends: a partition's clk or ring_clk pin
# at the top, the first clock gates of the clock inside the partition. The
# branches to ungated registers and the top's own gated trees lead to no end
# and are tree.
proc leads_to_end {net depth} {
    global walked ends end_pin through_gates
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set next "NULL"
        switch [kind $inst] {
            block {
                if {$pin eq $end_pin} {
                    lappend ends "[$inst getName]/$pin"
                    set found 1
                }
            }
            gate {
                if {$pin ne "CLK"} {
                    continue
                }
                if {$through_gates} {
                    set next [output_net $inst]
                } else {
                    lappend ends [$inst getName]
                    set found 1
                }
            }
            buffer {
                set next [output_net $inst]
            }
        }
        if {$next ne "NULL" && $depth < 256 && [leads_to_end $next [expr {$depth + 1}]]} {
            set found 1
        }
    }
    if {$found} {
        lappend walked $net
    }
    return $found
}

# Trunk nets from a clock port, with the ends reached in ends
if {$level eq "top"} {
    set through_gates 1
    set clocks {clk clk ring_clk ring_clk}
} else {
    set through_gates 0
    set clocks {clk {} ring_clk {}}
}
proc follow_trunk {port} {
    global walked ends end_pin clocks block
    set walked {}
    set ends {}
    set end_pin [dict get $clocks $port]
    set pin [$block findBTerm $port]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return {}
    }
    leads_to_end [$pin getNet] 0
    return $walked
}
