# Layout picture from a stage's DEF
set platform $::env(PLATFORM_DIR)
source flow/$::env(FLOW_LEVEL)_settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $block_masters {
    if {[string match RM_IHPSG13_* $master]} {
        read_lef $platform/lef/$master.lef
    }
}
if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
}
read_def $::env(FLOW_DEF)

# Cells, macros, pins and the upper grid, without rows and lower rails.
# A routed picture keeps its signal layers and leaves out the rails alone.
set hidden {Rows/CoreSite Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4}
if {[info exists ::env(FLOW_PNG_ROUTED)]} {
    set hidden {Rows/CoreSite Layers/Metal1}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

# Microns per pixel, 2 unless the picture is asked for by its height
set resolution 2.0
if {[info exists ::env(FLOW_PNG_HEIGHT)]} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set resolution [expr {double([$die dy]) / $dbu / $::env(FLOW_PNG_HEIGHT)}]
}
save_image -resolution $resolution {*}$options $::env(FLOW_PNG)
