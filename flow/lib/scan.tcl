# Scan flop swap at the floorplan, so that placement sees the scan flops' width

# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt, keeping its name and nets. SE goes
# to the scan enable port. Until the chains are stitched after placement, SI shares the
# D net: an open SI would be an unconstrained endpoint, and one on VSS fails the grid
# check once the flop sits on a row.
# Asynchronous-reset flops (DFFASRHQN) have no scan twin and stay as they are.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [dict get $nets D]
        incr swapped
    }
    set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
    puts "swap_scan_flops: $swapped flops swapped to SDFH, $left non-scan flops left (asynchronous reset)"
    return $swapped
}
