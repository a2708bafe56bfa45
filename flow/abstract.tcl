# Abstract views of a placed partition for the top: its LEF, and its Liberty at one corner
source flow/lib/platform.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)

# One corner a session: with several loaded, every view takes the slow clock-to-output.
read_db build/$design/place.odb
foreach lib [concat [platform_libs $corner] $macro_libs] {
    read_liberty $lib
}

# write_timing_model counts an input's driving cell into every arc, so the views are
# written from a copy of the SDC without set_driving_cell.
set sdc build/$design/views/abstract_$corner.sdc
exec grep -v set_driving_cell $::env(SDC) > $sdc
read_sdc $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/$design/views/$design.lef
}
