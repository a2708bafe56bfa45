# Scan chains stitched by location on a placed database

# Clock port that a pin is driven from, back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers $term
            }
        }
        if {[llength $drivers] != 1} {
            return {}
        }
        set inst [[lindex $drivers 0] getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer between two nets, dropped at a point and left for detailed placement
proc add_port_buffer {name input output x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Port pin centre, pulled into the core so that a buffer dropped there can be legalized
proc port_point {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 2000)}]
    return [list $x $y]
}

# Every scan flop (SDFH) goes on one of the chains, scan_in[k] to scan_out[k]. The flops
# are cut into horizontal bands of equal count, one a chain, and each band is walked in
# strips of four rows, left to right and back, so that SI wires stay short. SI is taken
# off the D net that the floorplan put it on. SDFHx1 has only QN, so each flop inverts
# the shifted bit and the pattern generator must count the inversions along a chain.
# With a clock port named, only that clock's flops are stitched, on chains first_chain
# onward; without one, every scan flop must be on the same clock.
#
# With by_leaf set, on a built tree, the flops of one clock leaf follow each other and
# the leaves follow the mean rank of their flops along the serpentine. Two flops on one
# leaf see no skew, so a shift step needs a hold buffer only where the chain changes leaf.
proc stitch_scan_chains {chain_count {clock_port ""} {first_chain 0} {by_leaf 0}} {
    set block [ord::get_db_block]
    set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    # flops and their clock
    set flops {}
    set clocks {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock_port ne "" && $clock ne $clock_port} continue
        lappend flops $inst
        dict lappend clocks $clock [$inst getName]
    }
    if {[dict size $clocks] != 1} {
        error "stitch_scan_chains: scan flops on [dict size $clocks] clocks ([dict keys $clocks]), expected one"
    }
    set total [llength $flops]
    if {$total < $chain_count} {
        error "stitch_scan_chains: $total scan flops for $chain_count chains"
    }

    # bands of equal count, from the bottom up
    set placed [lmap inst $flops {list $inst {*}[inst_centre $inst]}]
    set placed [lsort -integer -index 2 $placed]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        set band [lrange $placed $start [expr {$end - 1}]]
        set start $end

        # serpentine through the band's strips
        set keyed {}
        foreach entry $band {
            lassign $entry inst x y
            set row [expr {$y / $strip}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
        set ordered [lmap entry $keyed {lindex $entry 0}]

        # grouped by clock leaf
        if {$by_leaf} {
            set members [dict create]
            set rank_sum [dict create]
            set rank 0
            foreach inst $ordered {
                set leaf [[[$inst findITerm CLK] getNet] getName]
                dict lappend members $leaf $inst
                dict incr rank_sum $leaf $rank
                incr rank
            }
            set leaves {}
            dict for {leaf insts} $members {
                lappend leaves [list $leaf [expr {double([dict get $rank_sum $leaf]) / [llength $insts]}]]
            }
            set ordered {}
            foreach entry [lsort -real -index 1 $leaves] {
                lappend ordered {*}[dict get $members [lindex $entry 0]]
            }
        }

        # a chain must not end on a synchronizer's first stage
        set last [lindex $ordered end]
        if {[string match *stage1* [$last getName]]} {
            set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
        }
        lappend chains $ordered
    }

    # ports, buffers and SI nets
    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set ordered [lindex $chains $index]
        set chain [expr {$first_chain + $index}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "stitch_scan_chains: no scan_in\[$chain\] or scan_out\[$chain\] port"
        }

        set head [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
        add_port_buffer "scan_in_buffer_$chain" [$scan_in getNet] $head {*}[port_point $scan_in]
        set previous $head
        foreach flop $ordered {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # scan_out leaves the tie-low net that the RTL put it on
        $scan_out disconnect
        set tail [$block findNet "scan_out\[$chain\]"]
        if {$tail eq "NULL"} {
            set tail [odb::dbNet_create $block "scan_out\[$chain\]"]
        } elseif {[llength [$tail getITerms]] || [llength [$tail getBTerms]]} {
            error "stitch_scan_chains: net scan_out\[$chain\] is already in use"
        }
        $scan_out connect $tail
        add_port_buffer "scan_out_buffer_$chain" $previous $tail {*}[port_point $scan_out]
        lappend lengths [llength $ordered]
    }
    puts "stitch_scan_chains: $total scan flops on $chain_count chains from $first_chain, of [join $lengths {, }]"
    return $lengths
}

# The flow times scan and functional paths together at the core clock, so that the scan
# enable gets its buffer tree and shift paths their hold repair. Sign-off holds scan_en
# per mode. Called after each read of the SDC.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] [expr {$::clock_period_ps / 2}] [get_ports scan_en]

    # Counted from core_clk, the enable's paths into another clock's registers would be
    # held to the crossing's bound. It only switches with the clocks stopped or at the
    # shift rate, so those paths are left untimed here.
    foreach clock [all_clocks] {
        if {[get_name $clock] ne "core_clk"} {
            set_false_path -from [get_ports scan_en] -to $clock
        }
    }
}
