# Last violations of a routed level, fixed on its routed database after the ECO
#
# The top's last ECO pass routes every net again after its repair, and so repairs on
# estimated wires. On the clean rebuild of the top (flow of commit 30eddbe) that route
# left what sign-off then failed: hold -6.1 ps at FF on one scan input between two hub
# queues, 63 ps of clock slew at TT (limit 60) at a synchronizer register hung 90 um
# from its leaf buffer, and one router marker (M6 spacing at the path monitor's edge).
# This stage reads the routed database with the ECO's own extraction and the functional
# constraints as sign-off applies them (the scan enable held by case analysis), and:
# - upsizes the driver of every clock net whose register clock pins see more than
#   fix_clock_slew_ps of slew at the worst corner, to fix_clock_driver (the
#   partitions' clock pins, whose limit lies inside them, are left out);
# - pads the early leaves of the top's own tree to a window below its latest register;
# - buffers each signal net whose loads see more than fix_slew_target_ps of slew;
# - repairs hold with the ECO's margin;
# - gives a net of a wide rule whose route left a piece too short for its width a rule
#   of the width the kit allows there, and routes it again;
# - destroys the wires of every net that it touched and that a router marker names,
#   and routes them again with the rest of the routing kept. A marker between a net and
#   a partition (on the rebuild, a via's M6 enclosure 33 nm outside the path monitor's
#   edge, the same marker through the ECO route's last five iterations) gets a routing
#   blockage on its layer, fix_marker_keepout_um round the marker, so that the router
#   reaches the net's pin another way; markers left after that route get the same, and
#   the route runs again, up to fix_marker_rounds times.
# It reads the ECO's result from build/LEVEL/eco_out/, where make keeps a copy (so that
# the stage can run again from the same start), and writes final.odb, final.def,
# final.v, final.spef and the router's report over the ECO's.
source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/route.tcl
source /opt/signoff/sdc.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/routing.tcl
source flow/$design/fix.tcl
if {[info exists eco_corners]} {
    set ::flow_corners $eco_corners
}
foreach name {fix_clock_slew_ps fix_clock_driver fix_leaf_window_ps fix_pad_buffer fix_pad_step_ps fix_slew_target_ps fix_slew_buffer fix_marker_keepout_um fix_marker_rounds fix_wide_width eco_hold_margin_ps} {
    if {![info exists $name]} {
        error "fix: $name is not set in flow/$design/fix.tcl or routing.tcl"
    }
}

read_stage $design eco_out/final $blocks
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_models
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef build/$design/eco_out/final.spef
set block [ord::get_db_block]
record_stage $design fix_before

# Router markers in a report: the nets they name, and a routing blockage round each
# marker that lies between a net and a partition
proc marker_nets {report} {
    global block fix_marker_keepout_um
    set channel [open $report]
    set text [read $channel]
    close $channel
    set units [$block getDbUnitsPerMicron]
    set nets {}
    set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {match sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $text] {
        set names [lmap {m name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
        lappend nets {*}$names
        set parts [lmap {m name} [regexp -all -inline {inst:(\S+)} $sources] {
            expr {[[[$block findInst $name] getMaster] getType] eq "BLOCK" ? $name : [continue]}
        }]
        if {![llength $parts] || ![llength $names]} continue
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set box [lmap value [list [expr {$x1 - $fix_marker_keepout_um}] [expr {$y1 - $fix_marker_keepout_um}] \
            [expr {$x2 + $fix_marker_keepout_um}] [expr {$y2 + $fix_marker_keepout_um}]] {expr {round($value * $units)}}]
        odb::dbObstruction_create $block $layer {*}$box
        puts "fix: routing blockage on $layer_name at [lmap value $box {expr {$value / double($units)}}], between $parts and $names"
    }
    set count [regexp -all -line {^violation type:} $text]
    if {$count && ![llength $nets]} {
        error "fix: $count markers in $report name no net"
    }
    puts "fix: $count router markers in $report, on nets: [lsort -unique $nets]"
    return [lsort -unique $nets]
}
set marker_nets [marker_nets build/$design/eco_out/final.drc.rpt]

# Short wide pieces. The kit allows a wire whose width is an even multiple of its
# layer's minimum only where the piece runs at least 641 nm (rules M6.W.3 and M7.W.3 of
# its deck). The trunk's rule draws M6 and M7 at 64 nm, twice the minimum, and where the
# trunk steps between tracks the router leaves pieces of 160 to 316 nm: three on the
# first top at 486a6bd, two of which sign-off's DRC found. A net with such a piece, on a
# layer that fix_wide_width lists, takes a copy of its rule with that layer's width from
# fix_wide_width, an odd multiple, and is routed again.
proc short_wide_nets {} {
    global block fix_wide_width
    set shortest [expr {round(0.641 * [$block getDbUnitsPerMicron])}]
    set found [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$rule eq "NULL" || $wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                if {![dict exists $fix_wide_width [$layer getName]]} continue
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set width [$shape getDY]
                    set length [$shape getDX]
                } else {
                    set width [$shape getDX]
                    set length [$shape getDY]
                }
                if {$width % (2 * [$layer getWidth]) || $length >= $shortest} continue
                puts [format "fix: %s, rule %s, %s piece %d nm wide and %d nm long at (%.3f, %.3f)" \
                    [$net getName] [$rule getName] [$layer getName] $width $length \
                    [expr {[$shape xMin] / double([$block getDbUnitsPerMicron])}] \
                    [expr {[$shape yMin] / double([$block getDbUnitsPerMicron])}]]
                dict set found [$net getName] [$rule getName]
            }
        }
    }
    return $found
}
set wide_nets [short_wide_nets]
dict for {name rule_name} $wide_nets {
    set odd_rule ${rule_name}_odd
    if {[$block findNonDefaultRule $odd_rule] eq "NULL"} {
        set rule [$block findNonDefaultRule $rule_name]
        set spacings {}
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
                lappend spacings [$layer getName] [expr {[$layer_rule getSpacing] / double([$block getDbUnitsPerMicron])}]
            }
        }
        create_ndr -name $odd_rule -width $fix_wide_width -spacing $spacings
        puts "fix: rule $odd_rule, widths $fix_wide_width, spacings $spacings"
    }
    assign_ndr -ndr $odd_rule -net $name
}
puts "fix: [dict size $wide_nets] nets with a short wide piece"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# clock slew at register and macro clock pins, every corner
set driver_master [[ord::get_db] findMaster $fix_clock_driver]
if {$driver_master eq "NULL"} {
    error "fix: no master $fix_clock_driver"
}
set resized 0
set slow [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $fix_clock_slew_ps} {
        set net [$iterm getNet]
        dict set slow [$net getName] [expr {[dict exists $slow [$net getName]] ? max($slew, [dict get $slow [$net getName]]) : $slew}]
    }
}
dict for {name slew} $slow {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
        error "fix: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || $master eq $fix_clock_driver} {
        puts [format "fix: %s at %.1f ps of slew, driven by %s (%s), left as it is" $name $slew [$inst getName] $master]
        continue
    }
    puts [format "fix: %s at %.1f ps of slew, %s from %s to %s" $name $slew [$inst getName] $master $fix_clock_driver]
    $inst swapMaster $driver_master
    incr resized
}
puts "fix: $resized clock drivers resized"

# Routed leaf trim. The tree's own leaf trim (cts.tcl) judges the top's registers on the
# placement's estimate, which on the clean rebuild read their spread as 60.6 ps where the
# routed tree gave 105.2 ps at SS (the configuration registers at 467.4 ps, the hub's
# queue pointers at 572.6 ps): the late leaf's long wire shows only after routing. Here
# the same rule runs on the ECO's extraction: a leaf of the top's own tree whose earliest
# register clocks more than fix_leaf_window_ps before the latest of the top's own
# registers at SS gets pad buffers ahead of its driver, as many as bring its earliest
# register into the window and keep its latest below the top's latest. The trunk's,
# branches' and port buffers, clock gates and the partitions' clock pins are left as
# they are; registers only move later, so the insertion, set by the latest, stays.
proc own_arrivals_ps {} {
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
        dict set arrivals $iterm [expr {[dict get $corners ss] * 1e12}]
    }
    if {![dict size $arrivals]} {
        error "fix: no arrival of core_clk at the top's own registers"
    }
    return $arrivals
}
set arrivals [own_arrivals_ps]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor [expr {$latest - $fix_leaf_window_ps}]
puts [format "fix: the top's own registers from %.1f to %.1f ps at SS" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
set leaves [dict create]
dict for {iterm arrival} $arrivals {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {[regexp {^clock_(trunk|branch|port|tree_root)} [$inst getName]]
        || ![string match BUF* [[$inst getMaster] getName]]} continue
    dict lappend leaves [$inst getName] $arrival
}
set padded 0
dict for {name times} $leaves {
    set earliest [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    if {$earliest >= $floor} continue
    set count [expr {min(int(ceil(($floor - $earliest) / $fix_pad_step_ps)),
                         int(floor(($latest - $last) / $fix_pad_step_ps)), 6)}]
    puts [format "fix: leaf %s, %d registers from %.1f to %.1f ps, %d pad buffers" $name [llength $times] \
        $earliest $last [expr {max($count, 0)}]]
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $fix_pad_buffer -net [get_nets -of_objects [get_pins $name/A]] \
            -load_pins [get_pins $name/A] -location [lmap value [$leaf getLocation] \
            {expr {$value / double([$block getDbUnitsPerMicron])}}] -buffer_name ${name}_pad -net_name ${name}_pad_net
        [$input getNet] setSigType CLOCK
        incr padded
    }
}
puts "fix: $padded pad buffers ahead of early leaves"
if {$padded} {
    set arrivals [own_arrivals_ps]
    puts [format "fix: the top's own registers now from %.1f to %.1f ps at SS, on the ECO's wires" \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

# Signal slew on the ECO's extraction, which is sign-off's: a net whose loads see more
# than fix_slew_target_ps at the worst corner gets a buffer for those loads, halfway
# between its driver and their centre, so that each half drives half the wire. On the
# final revision's clean rebuild one scan link ran 106 um from an SDFHx1 and read
# 322.8 ps at SS, against the limit of 320.
set slow_loads [dict create]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $fix_slew_target_ps} {
        dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
        puts [format "fix: %s at %.1f ps of slew" [get_full_name $pin] $slew]
    }
}
set buffer_master [get_lib_cells */$fix_slew_buffer]
if {![llength $buffer_master]} {
    error "fix: no library cell $fix_slew_buffer"
}
set buffered 0
dict for {name pins} $slow_loads {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "fix: net $name, with loads over $fix_slew_target_ps ps of slew, has no single cell driver"
    }
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found x y
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
        lappend xs $load_x
        lappend ys $load_y
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $units}] \
        [expr {($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $units}]]
    insert_buffer -buffer_cell $fix_slew_buffer -net $net -load_pins $pins \
        -location $location -buffer_name fix_slew -net_name fix_slew_net
    puts "fix: $name buffered for [llength $pins] loads at $location um"
    incr buffered
}
puts "fix: $buffered nets buffered for slew"

repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose

# new and resized cells legalized around the fixed rest
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach name [dict keys $wide_nets] {
    dict set touched $name [$block findNet $name]
}
foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "fix: marker net $name is not a signal net of $design"
    }
    dict set touched $name $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
if {[info exists eco_final_route_iterations]} {
    set ::route_iterations $eco_final_route_iterations
}
# The router can stop on a pin without an access point (DRT-1231), as the ECO's route
# can. A second call in the same session keeps the stopped call's unfinished wires and
# never repairs their markers: on the first top at 66090de, two such retries left 245
# markers on the hub queues' gated clock nets that two more routes of 10 iterations
# kept to the last one, where the ECO before it had left none. So the stage stops
# instead: it adds the pin's cell to the file that FIX_RETRY names, and make runs the
# stage again in a new session from the ECO's result, which destroys the wires of
# every listed cell's nets with those of the touched nets before its route. The error
# names only its number, so the pin is read from the router's output.
set retry_cells {}
if {[info exists ::env(FIX_RETRY)] && [file exists $::env(FIX_RETRY)]} {
    set channel [open $::env(FIX_RETRY)]
    set retry_cells [split [string trim [read $channel]] "\n"]
    close $channel
}
foreach name $retry_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "fix: no instance $name, listed in $::env(FIX_RETRY)"
    }
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "fix: $name listed after a pin without an access point, wires of $count nets destroyed"
}
proc route_retrying {report} {
    global block
    utl::teeStringBegin
    set failed [catch {route_and_count $report} outcome]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return $outcome
    }
    set pins [regexp -all -inline {Pin (\S+)/([^/ ]+) does not have access point} $output]
    if {![llength $pins] || ![info exists ::env(FIX_RETRY)]} {
        error $outcome
    }
    lassign [lrange $pins end-2 end] match inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "fix: no instance $inst_name for the pin without an access point"
    }
    set channel [open $::env(FIX_RETRY) a]
    puts $channel [$inst getName]
    close $channel
    error "fix: no access point at $inst_name/$pin_name, the stage runs again in a new session with the cell's nets routed again"
}

# With no net touched and no marker left by the ECO there is nothing to route, and the
# router is not run. On the final revision's top at 06b64d5 this stage found nothing to
# fix, yet the detailed router, run on the ECO's clean routing with no net changed,
# counted 106 markers by 80% of its first iteration and then stopped on a pin without an
# access point that the ECO's route had reached; the build at b4ecd58 went on from
# there through three such retries to 404 markers.
if {![dict size $touched] && ![llength $marker_nets] && ![llength $retry_cells]} {
    file copy -force build/$design/eco_out/final.drc.rpt build/$design/final.drc.rpt
    set drc_count 0
    puts "fix: nothing touched and no marker after the ECO, the ECO's routing kept"
} else {
    for {set round 1} {1} {incr round} {
        set drc_count [route_retrying build/$design/final.drc.rpt]
        puts "fix: $drc_count router violations after route $round"
        if {!$drc_count || $round >= $fix_marker_rounds} break
        foreach name [marker_nets build/$design/final.drc.rpt] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

set wide_nets [short_wide_nets]
if {[dict size $wide_nets]} {
    error "fix: [dict size $wide_nets] nets keep a short wide piece after the route"
}

fill_rows
global_connect
check_placement -verbose
check_supplies
write_db build/$design/final.odb
write_def build/$design/final.def
write_verilog build/$design/final.v
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/$design/final.spef
# The timer reads the new route only from a SPEF read back; the slews are then sign-off's.
read_spef build/$design/final.spef
set channel [open build/$design/fix.slew.rpt w]
set worst 0.0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $fix_slew_target_ps} {
        puts $channel [format "%s %.1f" [get_full_name $pin] $slew]
    }
}
puts $channel [format "worst %.1f ps" $worst]
close $channel
puts [format "fix: worst signal slew after the route %.1f ps (fix.slew.rpt)" $worst]
set arrivals [own_arrivals_ps]
puts [format "fix: the top's own registers from %.1f to %.1f ps at SS after the route" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > build/$design/fix.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > build/$design/fix.hold.rpt
record_stage $design fix
set channel [open build/$design/eco.drc_count w]
puts $channel $drc_count
close $channel
