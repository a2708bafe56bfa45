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
