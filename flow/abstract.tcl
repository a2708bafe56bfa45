# Abstract views of a routed partition for the top: its LEF, and its Liberty at one corner
source flow/lib/platform.tcl
source /opt/signoff/sdc.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)

# One corner a session: with several loaded, every view takes the slow clock-to-output.
read_db build/$design/final.odb
foreach lib [concat [platform_libs $corner] $macro_libs] {
    read_liberty $lib
}

# write_timing_model counts an input's driving cell into every arc, so the views are
# written from a copy of the SDC without set_driving_cell. With the tree built, the
# clock is propagated and the views carry its insertion delay.
set sdc build/$design/views/abstract_$corner.sdc
exec grep -v set_driving_cell $::env(SDC) > $sdc
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The extraction reaches the timer only through a SPEF read back. Without it the first
# views had no wire at all: the slice's mean latency read 205 ps at SS instead of 258.
write_spef build/$design/views/${design}_$corner.spef
read_spef build/$design/views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/$design/views/$design.lef
}

# Mean, least and greatest internal clock latency from the clock pin, in ps, which
# the top balances its own registers against
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set channel [open build/$design/views/${design}_$corner.latency w]
puts $channel [format "%.1f %.1f %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $channel
