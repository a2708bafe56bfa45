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

    # standard cells, and M7 over everything
    define_pdn_grid -name core -voltage_domains CORE -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch

    # partitions: vias from the M7 straps down to their M6 supply pins
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend masters [[$inst getMaster] getName]
        }
    }
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $masters] \
        -halo [lrepeat 4 $partition_halo]
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch

    pdngen
}
