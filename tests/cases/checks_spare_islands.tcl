# Two spare islands added to a copy of a level's final DEF, with their map, for the spare cell check
source scripts/read_layout.tcl
source flow/$::env(FLOW_LEVEL)_settings.tcl
set block [read_level_def $::env(FLOW_DEF)]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Island contents
# Each island lies on one row from the given point (um). The cells overlap the level's own cells,
# since the check reads connectivity and places, not legality.
set islands {r02c05 {60.0 100.0} r07c03 {300.0 500.0}}
set cells {
    nand2_0 sg13g2_nand2_1
    sdff_0 sg13g2_sdfrbpq_1
    inv_0 sg13g2_inv_1
    tielo_0 sg13g2_tielo
    tiehi_1 sg13g2_tiehi
}
set ties {
    lo_0 {tielo_0 L_LO {nand2_0 A nand2_0 B inv_0 A sdff_0 D sdff_0 SCD sdff_0 SCE sdff_0 CLK}}
    hi_1 {tiehi_1 L_HI {sdff_0 RESET_B}}
}
set def_orient {R0 N R180 S R90 W R270 E MY FN MX FS MYR90 FE MXR90 FW}

set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set map [open $::env(SPARE_MAP_OUT) w]
puts $map "island,instance,master,x_um,y_um,orient"

foreach {island point} $islands {
    lassign $point x_um y_um
    set target_y [expr {round($y_um * $dbu)}]
    set row ""
    foreach candidate [$block getRows] {
        set origin [$candidate getOrigin]
        if {[lindex $origin 1] <= $target_y && ($row eq "" || [lindex $origin 1] > [lindex [$row getOrigin] 1])} {
            set row $candidate
        }
    }
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set x [expr {$row_x + ((round($x_um * $dbu) - $row_x) / $site) * $site}]
    set orient [$row getOrient]

    foreach {suffix master_name} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${island}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[dict exists $supply $type]} {
                $iterm connect [dict get $supply $type]
                $iterm setSpecial
            }
        }
        puts $map [format "%s,%s,%s,%.3f,%.3f,%s" $island [$inst getName] $master_name \
            [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [dict get $def_orient $orient]]
        set x [expr {$x + [$master getWidth]}]
    }

    dict for {net_suffix tie} $ties {
        lassign $tie tie_suffix tie_pin loads
        set net [odb::dbNet_create $block spare_${island}_$net_suffix]
        [[$block findInst spare_${island}_$tie_suffix] findITerm $tie_pin] connect $net
        foreach {load pin} $loads {
            [[$block findInst spare_${island}_$load] findITerm $pin] connect $net
        }
    }
}
close $map

write_def $::env(SPARE_DEF_OUT)
puts "spare islands [dict keys $islands] added to $::env(SPARE_DEF_OUT), map $::env(SPARE_MAP_OUT)"
