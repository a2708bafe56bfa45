# Clock tree procedures

# Macro clock pins come off the clock before the tree is built and join the register
# tree after it. Left on, the tree builder puts the macros on a tree of their own whose
# arrival lands far from the registers', and the fakeram's 50 ps input hold then costs
# many buffers.
proc detach_macro_clocks {clock_port} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set detached {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
    puts "detach_macro_clocks: [llength $detached] macro clock pins taken off [$clock_net getName]"
    return $detached
}

# True when a net lies behind a clock gate
proc behind_gate {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Each macro clock pin joins the ungated leaf net whose driver stands nearest to it
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $leaves [$net getName]]} continue
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [behind_gate $net]} continue
        dict set leaves [$net getName] [list $net {*}[inst_centre $driver]]
    }
    if {![dict size $leaves]} {
        error "attach_macro_clocks: no ungated leaf net of the register tree"
    }
    foreach entry $detached {
        lassign $entry name pin
        set iterm [[$block findInst $name] findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set best {}
        set best_distance {}
        dict for {leaf data} $leaves {
            lassign $data net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts "attach_macro_clocks: $name/$pin on [$best getName], driver [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
    }
}

# pin_at draws a clock pin two wire widths square. The wire that joins it on its track is
# one width wide, so the union bends, which breaks M4.AUX.3 (and Rect_Only in the router's
# check). The pin is redrawn one width across, centred on the nearest track.
proc trim_clock_pin {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set half [expr {[$layer getWidth] / 2}]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq [$layer getName]} {
            set tracks $grid
        }
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$tracks getGridPatternY 0] origin count step
        set centre [expr {($y1 + $y2) / 2}]
        set centre [expr {$origin + round(double($centre - $origin) / $step) * $step}]
        lassign [list [expr {$centre - $half}] [expr {$centre + $half}]] y1 y2
    } else {
        lassign [$tracks getGridPatternX 0] origin count step
        set centre [expr {($x1 + $x2) / 2}]
        set centre [expr {$origin + round(double($centre - $origin) / $step) * $step}]
        lassign [list [expr {$centre - $half}] [expr {$centre + $half}]] x1 x2
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    puts "trim_clock_pin: $name on [$layer getName] at ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]) ([expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}])"
}

# Output pins of the kit's tie cells, as repair_tie_fanout names them
proc tie_ports {} {
    set ports {}
    foreach {master port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
        lappend ports $master/$port
    }
    return $ports
}

# Every clock gate of the block takes the given master, of the same function
proc resize_clock_gates {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "resize_clock_gates: no master $master_name"
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {![$inst swapMaster $master]} {
            error "resize_clock_gates: [$inst getName] does not take $master_name"
        }
        incr count
    }
    puts "resize_clock_gates: $count clock gates now $master_name"
}

# Mean, least and greatest clock arrival over the registers and macros of a clock at
# one corner, appended to a report. The arrivals come from the SDC helper's measure,
# the one that sets the port budgets.
proc report_mean_arrival {clock corner report} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {[dict exists $corners $corner]} {
            lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    if {![llength $arrivals]} {
        error "report_mean_arrival: no arrival of $clock at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "arrival %s %s: mean %.1f ps, least %.1f, greatest %.1f, over %d pins" $clock $corner \
        $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    puts $line
    set channel [open $report a]
    puts $channel $line
    close $channel
}


# Register and macro clock pins below a clock net, through the tree's buffers and
# inverters, stopping at clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} continue
            if {[string match BUF* $master] || [string match INV* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                continue
            }
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Gated branches and macros against the block's registers. The tree builder takes a
# clock gate as one sink and pads the other branches to the deepest gated branch, which
# left the write-back gate's registers 40 ps after the M1 gate's at SS and a bitmap macro
# behind two delay buffers. A branch whose mean arrival is late by more than the
# tolerance moves its gate's or macro's clock pin up past the buffer that drives it,
# kept only where the branch then lands nearer the block's mean. Buffers left without a
# load are removed.
proc balance_clock_branches {clock_port tolerance_ps} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]
    set all [clock_sinks $root]
    set branches {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend branches [list [$inst findITerm CLK] [clock_sinks [[$inst findITerm GCLK] getNet]]]
            lappend all {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isBlock] && [set pin [$inst findITerm clk]] ne "NULL"} {
            lappend branches [list $pin [list "[$inst getName]/clk"]]
        }
    }
    set moved 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set target [mean_arrival $all]
        set changed 0
        foreach branch $branches {
            lassign $branch pin sinks
            if {![llength $sinks]} continue
            set before [mean_arrival $sinks]
            if {$before - $target <= $tolerance_ps} continue
            set net [$pin getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
            set upper [[[$driver getInst] findITerm A] getNet]
            if {[llength [$upper getBTerms]]} continue
            $pin disconnect
            $pin connect $upper
            estimate_parasitics -placement
            set after [mean_arrival $sinks]
            if {abs($after - $target) < abs($before - $target)} {
                puts [format "balance_clock_branches: %s from %.1f to %.1f ps (mean %.1f)" \
                    [[$pin getInst] getName] $before $after $target]
                incr moved
                incr changed
            } else {
                $pin disconnect
                $pin connect $net
            }
        }
        if {!$changed} break
    }

    # tree buffers that drive nothing now
    set removed 0
    set idle 1
    while {$idle} {
        set idle 0
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set idle 1
        }
    }
    puts "balance_clock_branches: $moved branches moved, $removed idle buffers removed"
}
