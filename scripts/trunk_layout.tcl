# A routed level for the trunk scripts, and the trunk rule
set lowest_layer Metal3
set width_factor 2.0
# A wire that lies within this distance of a pin on its net is taken as the pin's access, on any layer,
# because the router reaches a cell's Metal1 pin or a narrow port through short default-width pieces.
set access_um 2.0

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
