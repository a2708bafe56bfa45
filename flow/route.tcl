# Global and detailed routing, fill and the final database of a partition
source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/clock.tcl
source /opt/signoff/sdc.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl

read_stage $design cts
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_wire_models
set_dont_use $dont_use_cells

# Partitions route on M1 to M6 only, since the top owns M7 and above.
set_routing_layers -signal M2-M6 -clock M4-M6

trim_clock_pin core_clk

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

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
repair_antennas
check_antennas -report_file build/$design/route.antenna.rpt

# detailed route
detailed_route -output_drc build/$design/route.drc.rpt \
    -droute_end_iter 30 -verbose 1
set channel [open build/$design/route.drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $drc_count router violations"

write_db build/$design/droute.odb

# Fill every row gap. Rows carry the implant of their cells, so each Vt needs its own fill.
set fillers {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
save_stage $design route
write_db build/$design/final.odb
write_def build/$design/final.def
write_verilog build/$design/final.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > build/$design/route.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > build/$design/route.hold.rpt
report_clock_latency -scenes ss > build/$design/route.latency.rpt
report_clock_latency -scenes ff >> build/$design/route.latency.rpt
record_stage $design route $overflow
set channel [open build/$design/route.drc_count w]
puts $channel $drc_count
close $channel
