# Drivers without parasitics after read_spef, split into those that drive a
# net and open outputs (unused spare cells), which no extraction can reach.
# Returns {driven open}, and fails when the report lists a name it cannot read.
proc unannotated_drivers {check} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set said [sta::redirect_string_end]
    set listed 0
    regexp {Found (\d+) unannotated drivers} $said -> listed
    set driven 0
    set open 0
    foreach line [split $said \n] {
        set name [string trim $line]
        if {[llength $name] != 1} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] ne ""} {
                incr driven
            }
            continue
        }
        # One timer answers an open pin with no net, the other with NULL
        if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr open
        } else {
            incr driven
        }
    }
    if {$driven + $open != $listed} {
        puts "FAIL $check: read $driven driven and $open open drivers of the $listed unannotated ones"
        exit 1
    }
    return [list $driven $open]
}
