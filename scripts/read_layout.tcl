# A level's DEF with the kit's LEFs, its SRAMs' and, at the top, the partition's abstract
proc read_level_def {def} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $::block_masters {
        if {[string match RM_IHPSG13_* $master]} {
            read_lef $platform/lef/$master.lef
        }
    }
    if {[info exists ::env(PART_LEF)]} {
        read_lef $::env(PART_LEF)
    }
    read_def $def
    return [ord::get_db_block]
}
