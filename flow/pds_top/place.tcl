# pds_top placement of the top's own cells around the placed partitions
source flow/lib/open.tcl
source flow/pds_top/setup.tcl
set design pds_top

read_stage $design floorplan $partitions
read_constraints $::env(SDC)
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The partitions' scan outputs are tied low until the chains are stitched after
# placement, so their abstracts give these ports no timing arc yet.
check_constrained {scan_out*}

# The flow times scan and functional paths together at the core clock, so the scan
# enable gets its buffer tree and shift paths their hold repair. scan_en arrives at half
# the period like any partition port. test_mode keeps its functional value: it only
# selects the reset synchronizer's bypass, and left free it would be timed through the
# reset logic to the event ports, a path that no mode has. Sign-off holds both pins per
# mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk [expr {$clock_period_ps / 2}] [get_ports scan_en]

# Port buffers, held at their pins through global placement. Left free, the placer drew
# them to their loads: an ACK event input's buffer sat 77 um from its pin, and the port's
# own driver then drove that wire, 530 ps at SS on the third route.
remove_buffers
buffer_ports
set block [ord::get_db_block]
set core [$block getCoreArea]
set pinned {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 2000)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend pinned $inst
    }
}

# Event port stages, held at their pins through global placement. With only the
# buffers held, the ACK port's 253 flops spread over the whole 111 um of the column
# channel, so the port buffers drove up to 85 um of wire (-0.315 ns after repair on
# the fourth run's global route). The retransmit output stage shares the north mouth,
# since its ready input fans out to every one of its registers. Each stage's flops go in an array in the mouth of the
# channel that its pins face, the nearest rows first; their muxes and the reserved bits'
# OR are left free and follow them. The hub's queues take the wire up the channel on a
# full cycle.
proc port_stage_box {block pattern} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        error "port stage: no port matches $pattern"
    }
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set core [$block getCoreArea]
    set south [expr {[lindex $ys 0] < ([$core yMin] + [$core yMax]) / 2}]
    # the partitions on either side of the pins' centre at that edge bound the channel
    set left [$core xMin]
    set right [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        if {$south && [$box yMin] > [$core yMin] + 20000} continue
        if {!$south && [$box yMax] < [$core yMax] - 20000} continue
        if {[$box xMax] <= $centre} {
            set left [expr {max($left, [$box xMax])}]
        } elseif {[$box xMin] >= $centre} {
            set right [expr {min($right, [$box xMin])}]
        }
    }
    return [list [expr {$left + 1000}] [expr {$right - 1000}] $south]
}

proc pin_port_stage {block prefixes pattern} {
    lassign [port_stage_box $block $pattern] left right south
    set flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isSequential]} continue
        set member 0
        foreach prefix $prefixes {
            if {[string match "${prefix}.*" $name]} {
                set member 1
            }
        }
        if {!$member} continue
        # control flops first, then each bit's main and skid register side by side
        set bit -1
        regexp {_data\\?\[([0-9]+)\\?\]} $name -> bit
        lappend flops [list $bit [string match *skid* $name] $inst]
    }
    if {![llength $flops]} {
        error "port stage: no flop in $prefixes"
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    set master [[lindex $flops 0 2] getMaster]
    set pitch_x [expr {[$master getWidth] + 650}]
    set row [$master getHeight]
    set columns [expr {max(1, ($right - $left) / $pitch_x)}]
    set core [$block getCoreArea]
    set index 0
    set pinned {}
    foreach entry $flops {
        set inst [lindex $entry 2]
        set x [expr {$left + ($index % $columns) * $pitch_x}]
        set depth [expr {(1 + $index / $columns) * 2 * $row}]
        set y [expr {$south ? [$core yMin] + $depth : [$core yMax] - $depth - $row}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend pinned $inst
        incr index
    }
    puts [format "port stage: %d flops of %s in %d columns from x %.2f to %.2f, %.1f um deep" \
        [llength $pinned] $prefixes $columns [expr {$left / 1000.0}] [expr {$right / 1000.0}] \
        [expr {(1 + ($index - 1) / $columns) * 2 * $row / 1000.0}]]
    return $pinned
}
lappend pinned {*}[pin_port_stage $block u_ack_port ack_evt_*]
lappend pinned {*}[pin_port_stage $block {u_tx_port u_rtx_port} tx_evt_*]

global_placement -timing_driven -routability_driven -density $place_density
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}
global_connect
check_supplies false
estimate_parasitics -placement
record_stage $design gpl
save_stage $design gpl
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "gpl"} {
    exit
}

# Repair: slew and load, then setup (SS binds) and hold at FF. The hold margin
# covers the fakeram inputs, whose hold the ideal clock still understates.
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# reports
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > build/$design/place.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > build/$design/place.hold.rpt
report_design_area

# congestion from a global route that is not kept, then the figures on placement parasitics
set overflow [measure_congestion $design place]
estimate_parasitics -placement
record_stage $design place $overflow
save_stage $design place
