# Routed partition: clock pin redrawn one wire width across and its net routed again
source flow/lib/open.tcl
source flow/lib/clock.tcl
set design $::env(DESIGN)

read_db build/$design/final.odb
set_routing_layers -signal M2-M6 -clock M4-M6

# The router keeps the net's guides, so only its wires go.
trim_clock_pin core_clk
odb::dbWire_destroy [[[[ord::get_db_block] findBTerm core_clk] getNet] getWire]
detailed_route -output_drc build/$design/eco.drc.rpt -droute_end_iter 30 -verbose 1
set channel [open build/$design/eco.drc.rpt]
puts "eco_clock_pin: [regexp -all -line {^violation type:} [read $channel]] router violations"
close $channel

global_connect
check_placement -verbose
check_supplies
write_db build/$design/final.odb
write_def build/$design/final.def
write_verilog build/$design/final.v
