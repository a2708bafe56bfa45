# pds_pathmon floorplan
source flow/lib/open.tcl
source flow/lib/floorplan.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/pdn.tcl
source flow/pds_pathmon/setup.tcl
set design pds_pathmon

read_physical
read_libraries
read_verilog build/$design/synth.v
link_design $design
read_constraints $::env(SDC)

# outline
lassign [set_outline $core_width $core_height $core_margin] die_width die_height
lassign [core_box] core_left core_bottom core_right core_top

# The four failure banks stand against the south edge as two facing pairs, each pair's
# read-modify-write pipelines in the channel between them, the middle two back to back.
# The clean-value generator and the report intake fill the strip above.
set banks [lmap index {0 1 2 3} {macro_matching u_fail_ram${index}*}]
set row_width 0.0
foreach inst $banks {
    set row_width [expr {$row_width + [lindex [macro_size $inst] 0]}]
}
set channel [expr {($core_right - $core_left - $row_width - $back_to_back_gap) / 2}]

lassign [macro_size [lindex $banks 0]] bank_width
set x $core_left
foreach inst [lrange $banks 0 2] orientation {MY R0 MY} gap [list $channel $back_to_back_gap $channel] {
    fix_macro $inst $x $core_bottom $orientation
    set x [expr {$x + $bank_width + $gap}]
}
fix_macro [lindex $banks 3] [snap [expr {$core_right - $bank_width}] 0.054 down] $core_bottom R0
check_macros

# Pins: reports, notices, configuration and test on the east edge toward the hub,
# entropy values on the north edge toward the top's entropy output, and the clock on
# the west edge above the macros, nearest the trunk.
set strip [expr {($die_height + [lindex [macro_size [lindex $banks 0]] 1] + $core_bottom) / 2}]
pin_at core_clk M4 0 $strip
pins_on_edge right 2 [expr {$die_height * 0.45}] {rpt_* unreach_*}
pins_on_edge right [expr {$die_height * 0.45 + 0.5}] [expr {$die_height * 0.85}] {cfg_*}
pins_on_edge right [expr {$die_height * 0.85 + 0.5}] [expr {$die_height - 2}] {rst_n scan_en test_mode scan_in* scan_out*}
pins_on_edge top [expr {$die_width * 0.6}] [expr {$die_width - 2}] {ent_*}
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
