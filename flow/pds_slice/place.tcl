# pds_slice placement
source flow/lib/open.tcl
source flow/pds_slice/setup.tcl
set design pds_slice

read_stage $design floorplan
read_constraints $::env(SDC)
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
check_constrained

# The flow times scan and functional paths together at the core clock, so the scan
# enable gets its buffer tree and shift paths their hold repair. scan_en arrives at half
# the period like any partition port. test_mode keeps its functional value: it only
# selects the reset synchronizer's bypass, and left free it would be timed through the
# reset logic to the event ports, a path that no mode has. Sign-off holds both pins per
# mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk [expr {$clock_period_ps / 2}] [get_ports scan_en]

# port buffers, then timing-driven global placement
remove_buffers
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density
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
