# Global and detailed routing and fill of a level
source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source /opt/signoff/sdc.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/routing.tcl

read_stage $design cts $blocks
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_wire_models
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

trim_clock_pin core_clk
if {[info exists square_pins]} {
    foreach pin $square_pins {
        trim_clock_pin $pin
    }
}

# A partition keeps its signal wires on its top layer off a band along its outline, so
# that the top's wires along the edge keep their spacing to it. The first routed top had
# one M6 spacing marker against the path monitor's edge.
if {[info exists edge_keepout]} {
    lassign $edge_keepout layer_name width
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $layer_name]
    set band [expr {round($width * [$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
    foreach {left bottom right top} [list $x0 $y0 $x1 [expr {$y0 + $band}] $x0 [expr {$y1 - $band}] $x1 $y1 \
        $x0 $y0 [expr {$x0 + $band}] $y1 [expr {$x1 - $band}] $y0 $x1 $y1] {
        odb::dbObstruction_create $block $layer $left $bottom $right $top
    }
}

# global route
set report build/$design/route.congestion.rpt
file delete $report
global_route -congestion_report_file $report -verbose
set overflow 0
if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all -line {^violation type: (Horizontal|Vertical) congestion} [read $channel]]
    close $channel
}
estimate_parasitics -global_routing
record_stage $design grt $overflow
write_db build/$design/grt.odb

# A level whose long nets outrun placement's wire estimate repairs setup and hold on
# the global route, before the detailed router fixes the wires.
if {[info exists repair_global_route] && $repair_global_route} {
    global_route -start_incremental
    repair_timing -setup -skip_last_gasp -setup_margin [expr {[info exists setup_margin_ps] ? $setup_margin_ps : 0}] -verbose
    repair_timing -hold -hold_margin $hold_margin_ps -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    estimate_parasitics -global_routing
    record_stage $design grt_repair $overflow
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
repair_antennas
check_antennas -report_file build/$design/route.antenna.rpt

# detailed route and fill
set drc_count [route_and_count build/$design/route.drc.rpt]
puts "route: $drc_count router violations"
write_db build/$design/droute.odb
fill_rows
global_connect
check_placement -verbose
check_supplies

# The database is written before extraction, which drops the router's patches.
save_stage $design route

# timing on extracted parasitics
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/$design/route.spef
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > build/$design/route.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > build/$design/route.hold.rpt
report_clock_latency -scenes ss > build/$design/route.latency.rpt
report_clock_latency -scenes ff >> build/$design/route.latency.rpt
record_stage $design route $overflow
set channel [open build/$design/route.drc_count w]
puts $channel $drc_count
close $channel
