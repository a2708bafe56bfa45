# Session setup shared by every OpenROAD stage
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

# The thread count is pinned so that a rerun repeats the placement.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Views: SS for setup, FF for hold. The fakeram has only a typical view, loaded at both.
# The kit's cells are read first, so the session works in ps and fF as the SDC does.
# The partitions' abstracts stand beside the kit's macros at the top.
proc read_physical {{blocks {}}} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach block $blocks {
        read_lef build/$block/views/$block.lef
    }
}

proc read_libraries {{blocks {}}} {
    global macro_libs
    set corners {ss SS ff FF}
    if {[info exists ::flow_corners]} {
        set corners $::flow_corners
    }
    define_corners {*}[dict keys $corners]
    foreach {corner tag} $corners {
        foreach lib [concat [platform_libs $tag] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        foreach block $blocks {
            read_liberty -corner $corner build/$block/views/${block}_$tag.lib
        }
    }
}

proc read_stage {design stage {blocks {}}} {
    read_db build/$design/$stage.odb
    read_libraries $blocks
}

# Platform wire RC for signals. Clock nets are estimated on M5 since the platform's
# clock figure is about three times as resistive as the layer that the tree uses.
proc set_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# read_sdc, failing on any object that a constraint names and the design lacks
proc read_constraints {sdc} {
    set ::constraint_misses {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            lappend ::constraint_misses "STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $sdc} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "$sdc: $result"
    }
    if {[llength $::constraint_misses]} {
        error "$sdc matches nothing for: [join $::constraint_misses {; }]"
    }
}

proc save_stage {design stage} {
    write_db build/$design/$stage.odb
}
