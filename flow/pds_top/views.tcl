# Views of the routed top for chip integration: its LEF, and its Liberty at one corner
source flow/lib/platform.tcl
source /opt/signoff/sdc.tcl
source flow/pds_top/setup.tcl
set design pds_top
set corner $::env(CORNER)

# One corner a session, as for the partitions' abstracts, with their views of that corner
read_db build/$design/final.odb
foreach lib [concat [platform_libs $corner] $macro_libs] {
    read_liberty $lib
}
foreach part $partitions {
    read_liberty build/$part/views/${part}_$corner.lib
}

# The SDC without set_driving_cell, the clock propagated and the extraction read back,
# for the reasons given in flow/abstract.tcl
set sdc build/$design/views/views_$corner.sdc
exec grep -v set_driving_cell $::env(SDC) > $sdc
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$design/views/${design}_$corner.spef
read_spef build/$design/views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/$design/views/$design.lef
}

# Mean, least and greatest clock latency in ps from each clock pin to the top's own
# registers. The partitions' registers add their views' internal latency.
set channel [open build/$design/views/${design}_$corner.latency w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set arrivals [lmap corners [dict values $pins] {expr {[lindex [dict values $corners] 0] * 1e12}}]
    puts $channel [format "%s %.1f %.1f %.1f" $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $channel
