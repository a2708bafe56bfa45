# Timing ECO on a routed level: hold and setup repair on extracted parasitics,
# then only the touched nets routed again
source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/route.tcl
source /opt/signoff/sdc.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/routing.tcl

# A level may time the typical corner as well, where hold can bind between its own
# tree and a partition's.
if {[info exists eco_corners]} {
    set ::flow_corners $eco_corners
}
# Repeaters on the detour of a net that a partition blocks. ASAP7's M7 runs north to
# south, and a partition takes M1 to M6, so no wire crosses a partition from west to
# east: a net whose pins lie on either side of a partition that spans both their rows
# goes round it through the nearest channel, however short the line between its pins.
# Repair sizes repeaters for that line, so on the top's eighth route six such nets
# (the path monitor's scan inputs from the east and two report bits) ran about 260 um
# on M2 to M4 behind one repeater and reached 0.54 ns of slew at SS. Each two-pin net
# of that kind gets a repeater at each end of its run along the channel, at its pins'
# x and the channel's middle; repair then adds more along the channel where needed.
proc insert_detour_repeaters {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "insert_detour_repeaters: no master $master_name"
    }
    set core [$block getCoreArea]
    set parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend parts [$inst getBBox]
        }
    }
    set inserted {}
    set skipped 0
    set index 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        lassign [iterm_centre $driver] xd yd
        set blocking ""
        foreach load $loads {
            lassign [iterm_centre $load] xl yl
            foreach box $parts {
                if {[$box xMin] > min($xd, $xl) && [$box xMax] < max($xd, $xl)
                    && [$box yMin] <= min($yd, $yl) && [$box yMax] >= max($yd, $yl)} {
                    set blocking $box
                }
            }
        }
        if {$blocking eq ""} continue
        if {[llength $loads] != 1} {
            incr skipped
            continue
        }
        # the side with the wider gap to the next partition or the core's edge
        set below [expr {[$blocking yMin] - [$core yMin]}]
        set below_edge [$core yMin]
        set above [expr {[$core yMax] - [$blocking yMax]}]
        set above_edge [$core yMax]
        foreach box $parts {
            if {[$box xMax] <= [$blocking xMin] || [$box xMin] >= [$blocking xMax]} continue
            if {[$box yMax] <= [$blocking yMin] && [$blocking yMin] - [$box yMax] < $below} {
                set below [expr {[$blocking yMin] - [$box yMax]}]
                set below_edge [$box yMax]
            }
            if {[$box yMin] >= [$blocking yMax] && [$box yMin] - [$blocking yMax] < $above} {
                set above [expr {[$box yMin] - [$blocking yMax]}]
                set above_edge [$box yMin]
            }
        }
        set y [expr {$below >= $above ? ($below_edge + [$blocking yMin]) / 2 : ($above_edge + [$blocking yMax]) / 2}]
        set load [lindex $loads 0]
        lassign [iterm_centre $load] xl yl
        set a [odb::dbInst_create $block $master detour_${index}_a]
        set b [odb::dbInst_create $block $master detour_${index}_b]
        set net_a [odb::dbNet_create $block detour_${index}_a_net]
        set net_b [odb::dbNet_create $block detour_${index}_b_net]
        $load disconnect
        [$a findITerm A] connect $net
        [$a findITerm Y] connect $net_a
        [$b findITerm A] connect $net_a
        [$b findITerm Y] connect $net_b
        $load connect $net_b
        foreach inst [list $a $b] {
            [$inst findITerm VDD] connect [$block findNet VDD]
            [$inst findITerm VSS] connect [$block findNet VSS]
        }
        $a setLocation [expr {round($xd)}] [expr {round($y)}]
        $b setLocation [expr {round($xl)}] [expr {round($y)}]
        $a setPlacementStatus PLACED
        $b setPlacementStatus PLACED
        lappend inserted [$a getName] [$b getName]
        puts [format "detour: %s from %s to %s round a partition, repeaters at x %.2f and %.2f, y %.2f" \
            [$net getName] [[$driver getInst] getName] [[$load getInst] getName]/[[$load getMTerm] getName] \
            [expr {$xd / 1000.0}] [expr {$xl / 1000.0}] [expr {$y / 1000.0}]]
        incr index
    }
    puts "detour: $index nets given repeaters, $skipped blocked nets with more than one load left alone"
    return $inserted
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A level may run the ECO twice: the repair times the nets it creates on wire-load
# models (EST-0027), so a second pass reads them extracted, as sign-off does. Each pass
# starts from the previous one's database and extraction.
set source [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set result [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "final"}]
read_stage $design $source $blocks
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable

# The scan enable holds one value in each mode of sign-off, so no path from it is timed
# there, and the ECO leaves it untimed too. The slice's ECO stopped with RSZ-0074 when
# setup repair took the enable's first net and could not rebuild it from the global route.
set_false_path -from [get_ports scan_en]
set_wire_models
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# the route stage's extraction: extracting here would drop the router's patches
read_spef build/$design/$source.spef
record_stage $design ${result}_before

# Cells as they stand, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Hold inside a block reads 4 to 6 ps worse in flat timing of the whole hierarchy than
# in the block alone, so the block keeps a margin beyond it.
if {![info exists eco_hold_margin_ps]} {
    set eco_hold_margin_ps 12
}

remove_fillers
global_route -start_incremental
# The last pass only, so that the first pass's database stays as it was. Setup repair
# then keeps every buffer: it times the new nets on a straight line across the
# partition and would take the detour's repeaters out. They are not held by
# dont_touch, which stops repair from buffering the nets they drive (RSZ-3006).
set setup_options {}
if {[info exists detour_repeaters] && $detour_repeaters && $result eq "final"} {
    if {[llength [insert_detour_repeaters BUF${wire_repeater_strength}_ASAP7_75t_R]]} {
        lappend setup_options -skip_buffer_removal
    }
}
if {[info exists max_wire_length_um]} {
    set_max_transition $max_transition_ps [current_design]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    # A level may ask for a wider slew margin in the last pass, whose full route
    # follows the repair (eco_final_slew_margin, in percent).
    set slew_margin 10
    if {$result eq "final" && [info exists eco_final_slew_margin]} {
        set slew_margin $eco_final_slew_margin
    }
    repair_design -max_wire_length $max_wire_length_um -slew_margin $slew_margin -cap_margin 10
    size_wire_repeaters $wire_repeater_strength
    set_case_analysis 0 [get_ports test_mode]
} elseif {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -skip_last_gasp -setup_margin [expr {[info exists setup_margin_ps] ? $setup_margin_ps : 0}] {*}$setup_options -verbose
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

# wires of every net with a pin on a new, resized or moved cell
set touched [dict create]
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# The last pass can route named clock nets without their non-default rule, and can let
# the detailed router run more iterations than the route stage: on the top's eighth
# route the hub's trunk net reached the port branches' buffers, 8 um off its line,
# through short M6 stubs of double width that break M6.W.3, and the full route of the
# last pass stopped at its sixth iteration with 2 markers left.
if {$result eq "final" && [info exists eco_plain_clock_nets]} {
    foreach name $eco_plain_clock_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name to route without its rule"
        }
        $net setNonDefaultRule NULL
        puts "eco: $name routed without its non-default rule"
    }
}
if {$result eq "final" && [info exists eco_final_route_iterations]} {
    set ::route_iterations $eco_final_route_iterations
}

# A level whose incremental route leaves markers that the router can't clear routes
# every signal net again on its kept guides in the last pass. The top's first pass at
# the seventh route left 656 markers around the hub's gated clock branches and the
# port stages, where its pin-access retries had rerouted whole cells.
if {[info exists eco_route_all] && $eco_route_all && $result eq "final"} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "eco: every signal net routed again ($count)"
}

# The slice's first ECO at window 160 stopped here with GRT-0116 after its repair moved
# a few cells up to 19 um. The detailed router clears a little overflow, so the global
# route goes on, and its congested cells are counted from its report.
set report build/$design/$result.congestion.rpt
file delete $report
global_route -end_incremental -allow_congestion -congestion_report_file $report
if {[file exists $report]} {
    set channel [open $report]
    puts "eco: [regexp -all -line {^violation type} [read $channel]] congested global-route cells"
    close $channel
}

# The router can stop on a pin without an access point (DRT-1231) on a net that the
# repair did not touch. The wires of that pin's cell are destroyed and the route run
# again. The error names only its number, so the pin is read from the router's output.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_and_count build/$design/$result.drc.rpt} outcome]
    set output [utl::teeStringEnd]
    if {!$failed} {
        set drc_count $outcome
        break
    }
    set pins [regexp -all -inline {Pin (\S+)/([^/ ]+) does not have access point} $output]
    if {$attempt >= 4 || ![llength $pins]} {
        error $outcome
    }
    lassign [lrange $pins end-2 end] match inst_name pin_name
    puts "eco: no access point at $inst_name/$pin_name, routing the cell's nets again"
    foreach iterm [[$block findInst $inst_name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $drc_count router violations"

fill_rows
global_connect
check_placement -verbose
check_supplies

write_db build/$design/$result.odb
if {$result eq "final"} {
    write_def build/$design/final.def
    write_verilog build/$design/final.v
}

# timing on extracted parasitics
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/$design/$result.spef
set stage [expr {$result eq "final" ? "eco" : $result}]
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > build/$design/$stage.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > build/$design/$stage.hold.rpt
record_stage $design $stage
set channel [open build/$design/$stage.drc_count w]
puts $channel $drc_count
close $channel
