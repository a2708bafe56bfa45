# Floorplan helpers: outline, macros by query

proc set_outline {core_width core_height margin} {
    set width [expr {$core_width + 2 * $margin}]
    set height [expr {$core_height + 2 * $margin}]
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
    source $::platform_dir/openRoad/make_tracks.tcl
    return [list $width $height]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / 1000.0}}]
}

# The one macro instance whose name matches the pattern
proc macro_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# A coordinate moved onto a grid of the given pitch, down or up
proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * $pitch}]
}

# Fix a macro with its lower left corner at x y, both moved up onto the grid. The
# fakeram's pins lie on M4 at multiples of 48 nm from its edge, so y goes onto the M4
# track pitch and x onto the site. Callers that fill a space from its top or right
# end give a corner already snapped down.
proc fix_macro {inst x y orientation} {
    set x [snap $x 0.054 up]
    set y [snap $y 0.048 up]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}
