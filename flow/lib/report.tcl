# Stage figures: timing, area and utilization as the floorplan check defines it

proc is_filler {master} {
    return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Standard cells with taps, without fill and decap, over the core less the macros.
proc utilization_pct {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![is_filler $master]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}

# {cells N area_um2 A slvt_pct S flops F} over standard cells without taps, fill and decap
proc cell_figures {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [is_filler $master] || [string match TAPCELL* $name]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            incr flops
        }
    }
    return [list cells $cells area_um2 [format %.1f $area] slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] flops $flops]
}

# One line of figures for the run table, kept beside the stage's database
proc record_stage {design stage {overflow ""}} {
    set figures [cell_figures]
    set wns [expr {[sta::worst_slack -max -corner ss] / 1000.0}]
    set tns [expr {[sta::total_negative_slack -max -corner ss] / 1000.0}]
    set hold [expr {[sta::worst_slack -min -corner ff] / 1000.0}]
    set line [list stage $stage level $design wns_ns [format %.3f $wns] tns_ns [format %.3f $tns] \
        hold_ns [format %.3f $hold] overflow $overflow cell_area_um2 [dict get $figures area_um2] \
        util_pct [format %.1f [utilization_pct]] cells [dict get $figures cells] \
        slvt_pct [dict get $figures slvt_pct] flops [dict get $figures flops]]
    set channel [open build/$design/$stage.figures w]
    puts $channel $line
    close $channel
    puts "figures: $line"
}

# Global route on the placed cells to measure congestion. The routes are not kept.
# Returns the number of congested global-route cells, counted from the router's report,
# which it writes only when there are any. The log keeps its overflow table.
proc measure_congestion {design stage} {
    set report build/$design/$stage.congestion.rpt
    file delete $report
    global_route -allow_congestion -verbose -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        set overflow [regexp -all -line {^violation type: Horizontal congestion|^violation type: Vertical congestion} [read $channel]]
        close $channel
    }
    return $overflow
}
