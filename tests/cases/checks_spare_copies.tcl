# Copies of a DEF with spare cells, each with one fault that the spare cell check must find
source scripts/read_layout.tcl
source flow/$::env(FLOW_LEVEL)_settings.tcl
set block [read_level_def $::env(FLOW_DEF)]
set folder $::env(SPARE_BAD)

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

# Spares and design cells, by name so the choice repeats
set spares {}
set ties {}
set design {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        if {$master in {sg13g2_tielo sg13g2_tiehi}} {
            lappend ties $name
        } else {
            lappend spares $name
        }
    } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] eq "CORE" && [llength [signal_pins $inst INPUT]] > 0} {
        lappend design $name
    }
}
if {[llength $spares] == 0 || [llength $ties] == 0 || [llength $design] == 0} {
    puts "no spare, tie or design cell in $::env(FLOW_DEF)"
    exit 1
}
set spare [$block findInst [lindex [lsort $spares] 0]]
set tie [$block findInst [lindex [lsort $ties] 0]]
set cell [$block findInst [lindex [lsort $design] 0]]
set tie_net [[lindex [signal_pins $tie OUTPUT] 0] getNet]
set design_pin [lindex [signal_pins $cell INPUT] 0]
set design_net [$design_pin getNet]
set spare_input [lindex [signal_pins $spare INPUT] 0]
set spare_output [lindex [signal_pins $spare OUTPUT] 0]
set spare_input_net [$spare_input getNet]
set driven_net [[lindex [signal_pins [$block findInst [lindex [lsort $design] 0]] OUTPUT] 0] getNet]
if {$tie_net eq "NULL" || $driven_net eq "NULL" || $spare_input_net eq "NULL"} {
    puts "the chosen tie, spare input or design output is unconnected"
    exit 1
}

# One spare a site east
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$spare getLocation] x y
set status [$spare getPlacementStatus]
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + $site}] $y
$spare setPlacementStatus $status
write_def $folder/moved.def
$spare setPlacementStatus PLACED
$spare setLocation $x $y
$spare setPlacementStatus $status
puts "moved.def: [$spare getName] moved [expr {double($site) / [$block getDbUnitsPerMicron]}] um east"

# One spare input open
$spare_input disconnect
write_def $folder/input_open.def
$spare_input connect $spare_input_net
puts "input_open.def: [$spare getName]/[[$spare_input getMTerm] getName] taken off [$spare_input_net getName]"

# One spare output on a design net
$spare_output connect $driven_net
write_def $folder/output_design.def
$spare_output disconnect
set stream [open $folder/used.txt w]
puts $stream [$spare getName]
close $stream
puts "output_design.def: [$spare getName]/[[$spare_output getMTerm] getName] on [$driven_net getName], listed in used.txt"

# One tie net also on a design pin
$design_pin disconnect
$design_pin connect $tie_net
write_def $folder/tie_design.def
$design_pin disconnect
if {$design_net ne "NULL"} {
    $design_pin connect $design_net
}
puts "tie_design.def: [$cell getName]/[[$design_pin getMTerm] getName] moved onto [$tie_net getName]"
