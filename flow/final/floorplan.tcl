# Final revision floorplan: outline, rows, pins and macros read from the first revision's
# floorplan database, which no later stage of the first revision moves
source flow/lib/open.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/pdn.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl

# The top reads the partitions' views, as in its own floorplan.
set blocks [expr {[info exists partitions] ? $partitions : {}}]
read_physical $blocks
read_libraries $blocks
read_verilog build/$design/synth.v
link_design $design
read_constraints $::env(SDC)

# first revision, in a database of its own
if {$::env(FLOORPLAN_FROM) eq ""} {
    error "no first revision floorplan given (FLOORPLAN_FROM)"
}
set first_db [odb::dbDatabase_create]
odb::read_db $first_db $::env(FLOORPLAN_FROM)
set first [[$first_db getChip] getBlock]
set units [$first getDbUnitsPerMicron]
if {$units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    error "$::env(FLOORPLAN_FROM) has $units database units a micron"
}

# outline
proc box_um {box} {
    global units
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
}
initialize_floorplan -site asap7sc7p5t -die_area [box_um [$first getDieArea]] -core_area [box_um [$first getCoreArea]]
source $::platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Rows as the first revision left them, cut around its macros and, at the top, back
# from the east end.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach row [$first getRows] {
    if {[[$row getSite] getName] ne [$site getName]} {
        error "row [$row getName] is on site [[$row getSite] getName]"
    }
    lassign [$row getOrigin] x y
    odb::dbRow_create $block [$row getName] $site $x $y [$row getOrient] [$row getDirection] \
        [$row getSiteCount] [$row getSpacing]
}

# Macros at the first revision's origins and orientations. The partitions count as
# macros at the top.
set placed 0
foreach source [$first getInsts] {
    if {![[$source getMaster] isBlock]} continue
    set inst [$block findInst [$source getName]]
    if {$inst eq "NULL"} {
        error "macro [$source getName] of the first revision is not in this netlist"
    }
    if {[[$inst getMaster] getName] ne [[$source getMaster] getName]} {
        error "[$inst getName] is a [[$inst getMaster] getName], the first revision's a [[$source getMaster] getName]"
    }
    $inst setOrient [$source getOrient]
    $inst setLocation {*}[$source getLocation]
    $inst setPlacementStatus FIRM
    incr placed
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the first revision"
    }
}
puts "final floorplan: $placed macros placed as in the first revision"
check_macros

# Signal pins with the first revision's shapes, layers and status. The supply pins
# come from the grid below.
set tech [ord::get_db_tech]
set copied 0
foreach bterm [$block getBTerms] {
    set source [$first findBTerm [$bterm getName]]
    if {$source eq "NULL" || ![llength [$source getBPins]]} {
        error "port [$bterm getName] has no pin in the first revision"
    }
    foreach pin [$source getBPins] {
        set copy [odb::dbBPin_create $bterm]
        foreach box [$pin getBoxes] {
            odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $copy setPlacementStatus [$pin getPlacementStatus]
    }
    incr copied
}
foreach source [$first getBTerms] {
    if {[$source getSigType] ni {POWER GROUND} && [$block findBTerm [$source getName]] eq "NULL"} {
        error "port [$source getName] of the first revision is not in this netlist"
    }
}
puts "final floorplan: $copied pins placed as in the first revision"
odb::dbDatabase_destroy $first_db

# supplies, then scan flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
swap_scan_flops scan_en

# taps, endcaps and grid as the level's own floorplan makes them
if {[info exists partitions]} {
    set halo $partition_halo
} else {
    set halo $macro_halo
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo
global_connect
if {[info exists partitions]} {
    build_top_grid $partition_halo
} else {
    build_partition_grid $macro_halo
}
check_supplies

record_stage $design floorplan
save_stage $design floorplan
