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

# Cells, macros, pins and the upper grid, without rows and lower rails
set hidden {Rows/CoreSite Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 2.0 {*}$options $::env(FLOW_PNG)
