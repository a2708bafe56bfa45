# Scan stitching, clock tree and timing repair of a placed partition
source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/clock.tcl
source /opt/signoff/sdc.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl

read_stage $design place
read_constraints $::env(SDC)
free_scan_enable
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# scan chains by location, then the port buffers legalized
stitch_scan_chains 4
detailed_placement
global_connect
write_db build/$design/stitch.odb

# Tree on LVT buffers, with the clock wires estimated on M5 (set_wire_models). With
# MACRO_CLOCKS=hang, the macro clock pins join the register tree after it is built.
set hang_macros [expr {[info exists ::env(MACRO_CLOCKS)] && $::env(MACRO_CLOCKS) eq "hang"}]
if {$hang_macros} {
    set macro_clocks [detach_macro_clocks core_clk]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
if {$hang_macros} {
    attach_macro_clocks $macro_clocks
}
detailed_placement
global_connect

# Port delays now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
estimate_parasitics -placement
file delete build/$design/cts_built.clock.rpt build/$design/cts.clock.rpt
foreach scene {ss ff} {
    report_clock_latency -scenes $scene >> build/$design/cts_built.clock.rpt
    report_clock_skew -setup -scenes $scene >> build/$design/cts_built.clock.rpt
}
record_stage $design cts_built

# repair: setup at SS, then hold at FF with the placement's margin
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
    -fields {slew cap fanout} > build/$design/cts.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > build/$design/cts.hold.rpt
foreach scene {ss ff} {
    report_clock_latency -scenes $scene >> build/$design/cts.clock.rpt
    report_clock_skew -hold -scenes $scene >> build/$design/cts.clock.rpt
}
report_design_area
record_stage $design cts
save_stage $design cts
