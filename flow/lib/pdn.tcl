# Partition power grid: M1/M2 rails, M5 straps over logic and macros, M6 straps as the supply pins

proc build_partition_grid {macro_halo} {
    set_voltage_domain -name CORE -power VDD -ground VSS

    # standard cells
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # M5 straps cross each macro's M4 supply stripes and join the M6 straps above
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend masters [[$inst getMaster] getName]
        }
    }
    set masters [lsort -unique $masters]
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters -halo [lrepeat 4 $macro_halo]
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

    pdngen
}

# Top power grid: the top's own cells as in a partition, and M7 straps over the whole
# die that are the top's supply pins. The M7 straps run on over the partitions, and a
# grid for each partition only drops vias from them onto its M6 supply pins: straps of
# its own would stop at its edge and float. The M6 to M7 vias are spaced out because
# pdngen's default array breaks the V6 spacing rule.
proc build_top_grid {partition_halo} {
    set_voltage_domain -name CORE -power VDD -ground VSS
    set cut_pitch {0.34 0.08}
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]

    # The grid's halo above and below a partition is half that of the rows. M5 straps are
    # cut at the halo and trimmed back to their last via, and at the full halo they stopped
    # short of the outermost rail beside each partition, which was then fed along M1 and M2.
    set rail_halo [expr {$partition_halo / 2}]

    # standard cells, and M7 over everything
    define_pdn_grid -name core -voltage_domains CORE -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    set strap_width 0.544
    set strap_spacing 0.128
    set strap_pitch 10.8
    set strap_offset 2.0
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $strap_offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch

    # Centre straps. The IR solver ties a partition's supply to the midpoint of each of its
    # M6 pins, so the whole partition current runs along the pin from the nearest M7 strap.
    # Two more pairs, like the regular ones, straddle that midpoint, which puts a strap of
    # each net 0.336 um from it. pdngen silently drops a strap of another stripe command
    # that comes within about 0.15 um of a regular strap, so a group that would crowd a
    # regular pair moves aside to twice the pair's spacing. Stacked slices share a group.
    set core_left [expr {[[$block getCoreArea] xMin] / double($microns)}]
    set track [expr {$strap_width + $strap_spacing}]
    set group_half [expr {1.5 * $track + $strap_width / 2}]
    set pair_half [expr {$track / 2 + $strap_width / 2}]
    set clearance [expr {$group_half + $pair_half + 2 * $strap_spacing}]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partitions $inst
        }
    }
    set centres {}
    foreach inst $partitions {
        set pins [[$inst findITerm VDD] getBBox]
        set middle [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $microns}]
        set first_pair [expr {$core_left + $strap_offset + $track / 2}]
        set pair [expr {$first_pair + round(($middle - $first_pair) / $strap_pitch) * $strap_pitch}]
        if {abs($middle - $pair) < $clearance} {
            set middle [expr {$pair + ($middle < $pair ? -$clearance : $clearance)}]
        }
        lappend centres [format %.3f $middle]
    }
    foreach middle [lsort -unique -real $centres] {
        add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
            -pitch [expr {2 * $track}] -offset [expr {$middle - 1.5 * $track - $core_left}] \
            -number_of_straps 2 -starts_with GROUND
    }

    # partitions: vias from the M7 straps down to their M6 supply pins
    set masters [lsort -unique [lmap inst $partitions { [$inst getMaster] getName }]]
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $masters \
        -halo [list $partition_halo $rail_halo $partition_halo $rail_halo]
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch

    pdngen

    # every centre strap made it
    foreach middle [lsort -unique -real $centres] {
        foreach index {-1.5 -0.5 0.5 1.5} net {VSS VDD VSS VDD} {
            set x [expr {round(($middle + $index * $track) * $microns)}]
            set found 0
            foreach pin [[$block findBTerm $net] getBPins] {
                foreach box [$pin getBoxes] {
                    if {([$box xMin] + [$box xMax]) / 2 == $x} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                error "pdngen left out the $net centre strap at x = [expr {$x / double($microns)}] um"
            }
        }
    }
}
