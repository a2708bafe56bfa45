# Scan stitching, clock tree and timing repair of a placed partition
source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/clock.tcl
source /opt/signoff/sdc.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/clock.tcl
# A trial run names its stages with TAG, can stop once the tree is built (STOP=tree),
# and can override the tree settings (ROOT_BUFFER, TREE_BUFFERS, TREE_OPTIONS).
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : ""}]
set stop [expr {[info exists ::env(STOP)] ? $::env(STOP) : ""}]

read_stage $design place
read_constraints $::env(SDC)
free_scan_enable
set_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# One tie cell a load: the placement keeps a single tie cell for every constant, whose
# wire then crosses the block (2.7 ns of slew at a flop's D in the first routed run).
foreach tie [tie_ports] {
    repair_tie_fanout -separation 1.0 $tie
}

# Clock gates at the strength the tree needs: the RTL's ICGx1 took 48 to 83 ps to
# drive the root buffer of its branch in the first routed run.
resize_clock_gates $icg_master

# Tree on LVT buffers, with the clock wires estimated on M5 (set_wire_models). With
# MACRO_CLOCKS=hang, the macro clock pins join the register tree after it is built.
set hang_macros [expr {[info exists ::env(MACRO_CLOCKS)] && $::env(MACRO_CLOCKS) eq "hang"}]
if {$hang_macros} {
    set macro_clocks [detach_macro_clocks core_clk]
}
foreach {name variable} {ROOT_BUFFER root_buffer TREE_BUFFERS tree_buffers TREE_OPTIONS tree_options} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$tree_options
if {$hang_macros} {
    attach_macro_clocks $macro_clocks
}
detailed_placement
global_connect

# late gated branches and macros moved up the tree
balance_clock_branches core_clk 10
detailed_placement

# Scan chains on the built tree, by location and grouped by clock leaf, then the port
# buffers legalized and the new nets repaired. Stitched before the tree, 1,409 shift
# steps of the first slice needed hold buffers, and the first routed run had 0.355 ns
# of slew into a scan-out buffer.
stitch_scan_chains 4 "" 0 1
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_connect
write_db build/$design/${tag}stitch.odb

# Port delays now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
estimate_parasitics -placement
file delete build/$design/${tag}cts_built.clock.rpt build/$design/${tag}cts.clock.rpt
foreach scene {ss ff} {
    report_clock_latency -scenes $scene >> build/$design/${tag}cts_built.clock.rpt
    report_clock_skew -setup -scenes $scene >> build/$design/${tag}cts_built.clock.rpt
}
report_mean_arrival core_clk ss build/$design/${tag}cts_built.clock.rpt
record_stage $design ${tag}cts_built
if {$stop eq "tree"} {
    save_stage $design ${tag}cts_built
    exit
}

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
    -fields {slew cap fanout} > build/$design/${tag}cts.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > build/$design/${tag}cts.hold.rpt
foreach scene {ss ff} {
    report_clock_latency -scenes $scene >> build/$design/${tag}cts.clock.rpt
    report_clock_skew -hold -scenes $scene >> build/$design/${tag}cts.clock.rpt
}
report_mean_arrival core_clk ss build/$design/${tag}cts.clock.rpt
report_design_area
record_stage $design ${tag}cts
save_stage $design ${tag}cts
