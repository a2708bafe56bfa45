# Stage checks that stop the flow

# Macros must be fixed inside the core, on the manufacturing grid, apart from each
# other, and in an orientation that keeps their M4 pins along a vertical edge.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name is in [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin must be on its net, and each net must pass the grid check. Before
# legalization the cells don't sit on the rails yet, so only the nets are checked.
proc check_supplies {{grid true}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not on a supply net, for example [lrange $open 0 4]"
    }
    if {!$grid} {
        puts "check_supplies: every supply pin connected"
        return
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            error "power grid check of $net failed: $result"
        }
    }
    puts "check_supplies: every supply pin connected, VDD and VSS grids whole"
}

# check_setup must be clean: every endpoint constrained, every port delayed, every
# register clocked. Objects matching an exempt pattern are left out of one item, and
# only where the caller gives the reason.
proc check_constrained {{exempt {}}} {
    set faults {}
    foreach item [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lrange $item 1 end]
        set left {}
        foreach object $objects {
            set matched 0
            foreach pattern $exempt {
                if {[string match $pattern $object]} {
                    set matched 1
                }
            }
            if {!$matched} {
                lappend left $object
            }
        }
        if {[llength $left] || ![llength $objects]} {
            lappend faults "[lindex $item 0] ([llength $left] not exempt: [lrange $left 0 4])"
        }
    }
    if {[llength $faults]} {
        check_setup -verbose
        error "check_setup: [join $faults {; }]"
    }
    puts "check_constrained: check_setup clean[expr {[llength $exempt] ? " but for $exempt" : ""}]"
}
