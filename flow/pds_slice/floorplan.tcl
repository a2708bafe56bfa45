# pds_slice floorplan
source flow/lib/open.tcl
source flow/lib/floorplan.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/pdn.tcl
source flow/pds_slice/setup.tcl
set design pds_slice

read_physical
read_libraries
read_verilog build/$design/synth.v
link_design $design
read_constraints $::env(SDC)

# outline
lassign [set_outline $core_width $core_height $core_margin] die_width die_height
lassign [core_box] core_left core_bottom core_right core_top

# Macros stand in a row against the north edge as two facing pairs. The bitmap halves
# face each other across the merge datapath, the context and tracker RAMs across the
# context logic, and the two middle macros stand back to back. R0 has the pins on the
# west edge, MY on the east edge.
set bitmap_lo [macro_matching u_bitmap_lo_ram*]
set bitmap_hi [macro_matching u_bitmap_hi_ram*]
set context [macro_matching u_ctx_ram*]
set tracker [macro_matching u_tracker_ram*]

set row_width 0.0
foreach inst [list $bitmap_lo $bitmap_hi $context $tracker] {
    set row_width [expr {$row_width + [lindex [macro_size $inst] 0]}]
}
set channels [expr {$core_right - $core_left - $row_width - $back_to_back_gap}]
set merge_channel [expr {$channels * $merge_share}]

lassign [macro_size $bitmap_lo] macro_width macro_height
set macro_top [snap [expr {$core_top - $macro_height}] 0.048 down]
set hi_left [expr {$core_left + $macro_width + $merge_channel}]
fix_macro $bitmap_lo $core_left $macro_top MY
fix_macro $bitmap_hi $hi_left $macro_top R0
fix_macro $context [expr {$hi_left + $macro_width + $back_to_back_gap}] $macro_top MY
lassign [macro_size $tracker] tracker_width tracker_height
fix_macro $tracker [snap [expr {$core_right - $tracker_width}] 0.054 down] \
    [snap [expr {$core_top - $tracker_height}] 0.048 down] R0
check_macros

# Pins: all on the south edge, facing the hub, with the clock at the middle. The ACK
# path and the retransmit output sit under the merge datapath, the rest under the
# context and tracker logic.
set middle [expr {$die_width / 2}]
pin_at core_clk M5 $middle 0
pins_on_edge bottom 2 [expr {$middle - 7}] {ack_evt_* rtx_req_*}
pins_on_edge bottom [expr {$middle - 6}] [expr {$middle - 1}] {rst_n scan_en test_mode scan_in* scan_out*}
pins_on_edge bottom [expr {$middle + 1}] [expr {$middle * 1.55}] {tx_evt_* cpl_*}
pins_on_edge bottom [expr {$middle * 1.55 + 0.5}] [expr {$die_width - 2}] {rpt_* unreach_* cfg_*}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

# supplies, then scan flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
swap_scan_flops scan_en

# Taps and endcaps. Rows stop at the macro halo, which is the macros' keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

build_partition_grid $macro_halo
check_supplies

record_stage $design floorplan
save_stage $design floorplan
