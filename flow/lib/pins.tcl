# Pin placement by interface

# Port names matching the patterns, each bus in bit order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] {get_name $port}]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# One interface in one span of an edge (um from the edge's start), kept together and in order
proc pins_on_edge {edge from to patterns} {
    set_io_pin_constraint -group -order -pin_names [port_names $patterns] -region $edge:$from-$to
}

# A single pin at a point of the die edge, fixed before the others are placed
proc pin_at {name layer x y} {
    set width [expr {2 * [[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $width] -force_to_die_boundary
}
