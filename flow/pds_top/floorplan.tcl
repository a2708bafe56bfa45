# pds_top floorplan
source flow/lib/open.tcl
source flow/lib/floorplan.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/pdn.tcl
source flow/pds_top/setup.tcl
set design pds_top

read_physical $partitions
read_libraries $partitions
read_verilog build/$design/synth.v
link_design $design
read_constraints $::env(SDC)

set slices [lmap index {0 1 2 3} {macro_matching u_slice$index}]
set pathmon [macro_matching u_pathmon]
lassign [macro_size [lindex $slices 0]] slice_width slice_height
lassign [macro_size $pathmon] pathmon_width pathmon_height

# Outline: two slice rows and the central channel set the height, and the die is twice
# as wide as it is high.
set core_height [expr {ceil((2 * $slice_height + $central_channel) / 0.27) * 0.27}]
set core_width [expr {round(2 * ($core_height + 2 * $core_margin) / 0.054) * 0.054 - 2 * $core_margin}]
lassign [set_outline $core_width $core_height $core_margin] die_width die_height
lassign [core_box] core_left core_bottom core_right core_top

# The slices form a 2 x 2 cluster just east of the west column, pin edges toward the
# central channel that holds the hub: the upper row R0 and MY, the lower MX and R180.
set cluster_left [expr {$core_left + $west_column}]
set right_column [expr {$cluster_left + $slice_width + $column_channel}]
set upper_row [snap [expr {$core_top - $slice_height}] 0.048 down]
fix_macro [lindex $slices 0] $cluster_left $upper_row R0
fix_macro [lindex $slices 1] $right_column $upper_row MY
fix_macro [lindex $slices 2] $cluster_left $core_bottom MX
fix_macro [lindex $slices 3] $right_column $core_bottom R180

# The path monitor stands in the west column against the north edge, under the
# entropy pins, with its report pins east toward the hub. The AHB-Lite block, the
# completion stage and the reset synchronizer are left to the column below it.
set pathmon_left $core_left
fix_macro $pathmon $pathmon_left [snap [expr {$core_top - $pathmon_height}] 0.048 down] R0

# A partition's M5 pins lie on its own tracks, 12 nm plus a multiple of 48 nm from its
# edge, and the top's M5 tracks have the same origin at the die's edge. Each partition
# moves right onto the spot where its pins meet the top's tracks: a corner at a multiple
# of 48 nm, or 24 nm less its width when it is mirrored in x. Off by 30 nm, the
# mirrored slices left three pins without router access.
foreach inst [concat $slices [list $pathmon]] {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set offset [expr {[$inst getOrient] in {MY R180} ? (24 - $width) % 48 : 0}]
    set shift [expr {($offset - [$box xMin]) % 48}]
    if {$shift} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
        $inst setPlacementStatus FIRM
        puts "partition [$inst getName] moved [expr {$shift / 1000.0}] um right onto the M5 tracks"
    }
}
check_macros

# Pins. Transmit and retransmit pins sit on the north edge above the channel between
# the slice columns, ACK/NACK pins on the south edge below it, and entropy pins on the
# north edge above the path monitor's own. Completions and AHB-Lite are on the west
# edge, the clock and core reset at the south-west corner, scan and test on the east edge.
set cluster_middle [expr {$cluster_left + $slice_width + $column_channel / 2}]
pin_at core_clk M5 [expr {$core_left + 2.0}] 0
pin_at core_rst_n M5 [expr {$core_left + 4.0}] 0
pins_on_edge top [expr {$pathmon_left + 0.6 * $pathmon_width}] [expr {$pathmon_left + $pathmon_width}] {ent_*}

# The event inputs stay inside the mouth of the column channel, on M3 and M5. A pin
# under a slice reaches the channel only through the 1.1 um strip below the slice's
# edge, and the global route took the ACK inputs around it: 75 fF and 458 ps at SS
# from one pin 3.5 um west of the channel.
set mouth_left [expr {[[[lindex $slices 2] getBBox] xMax] / 1000.0 + 0.5}]
set mouth_right [expr {[[[lindex $slices 3] getBBox] xMin] / 1000.0 - 0.5}]
# The retransmit pins join the transmit pins there: on M3 above the slice, the
# retransmit ready took the same way round (73 fF, 551 ps at SS on the sixth run).
# A pin group keeps to one layer, so these buses are held to the span without an order,
# and the pins stand two M5 tracks apart to fit the 164 pins of the north edge.
set_io_pin_constraint -pin_names [port_names {tx_evt_* rtx_req_*}] -region top:$mouth_left-$mouth_right
set_io_pin_constraint -pin_names [port_names {ack_evt_*}] -region bottom:$mouth_left-$mouth_right
pins_on_edge left [expr {$die_height * 0.10}] [expr {$die_height * 0.35}] {cpl_*}
pins_on_edge left [expr {$die_height * 0.37}] [expr {$die_height * 0.75}] {hclk hresetn ahb_*}
pins_on_edge right [expr {$die_height * 0.40}] [expr {$die_height * 0.60}] {scan_en test_mode scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.096

# supplies, then scan flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
swap_scan_flops scan_en

# The east end beyond the cluster holds only fill, the test pins and their buffers. Its
# rows are cut back to the cluster, except in the band of the test pins, which stays
# open so that repair can buffer the test nets on their way to the hub.
set block [ord::get_db_block]
set east_end [expr {round(($right_column + $slice_width + $column_channel) * 1000)}]
set test_low [expr {round($die_height * 0.40 * 1000)}]
set test_high [expr {round($die_height * 0.60 * 1000)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $east_end || ([$box yMin] >= $test_low && [$box yMax] <= $test_high)} continue
    set site [$row getSite]
    set sites [expr {($east_end - [$box xMin]) / [$site getWidth]}]
    lassign [list [$row getName] [$row getOrient] [$box xMin] [$box yMin]] name orient x y
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# taps and endcaps, with rows cut around the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $partition_halo -halo_width_y $partition_halo
global_connect

build_top_grid $partition_halo
check_supplies

record_stage $design floorplan
save_stage $design floorplan
