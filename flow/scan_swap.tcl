# Scan flop swap
# Runs on the database before the power grid exists, since the kit's flops
# cannot be swapped by the tool's own scan commands once the grid is built.
source flow/load.tcl

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db_libs [[ord::get_db] getLibs]
proc find_master {name} {
    foreach lib $::db_libs {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    error "no master $name"
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the design has no scan_en net"
}

# Every flop without a scan twin stops the run, so none is left out of a chain
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
            error "flop [$inst getName] of $master_name has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [find_master [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$dont_touch} {
        $scan_inst setDoNotTouch 1
    }
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
puts "SCAN swapped $swapped flops to scan flops"

report_stage scan_swap
write_stage
