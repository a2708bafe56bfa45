# ASAP7 views, read in place from the platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT first: flops, clock buffers and tie cells come from it
set vt_tags {L R SL}

proc platform_libs {corner} {
    global lib_dir vt_tags
    set files {}
    foreach tag $vt_tags {
        set vt [expr {$tag eq "SL" ? "SLVT" : "${tag}VT"}]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_libs [lmap name $macro_masters { file join $lib_dir $name.lib }]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap name $macro_masters { file join $platform_dir lef $name.lef }]

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1 (scan twin SDFHx1)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
