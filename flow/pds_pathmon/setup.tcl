# pds_pathmon settings

# synthesis
set synth_params {}
set synth_blackboxes {}
set clock_period_ps 1176

# Floorplan. The core is a 2:1 rectangle sized so that the final revision, with scan
# flops, macro hold buffers and taps, sits at 52% (derived in the plan, section Floorplan).
set core_width 105.30
set core_height 52.92
set core_margin 1.08
set macro_halo 2.0
set back_to_back_gap 1.08

# placement
set place_density 0.60
set hold_margin_ps 10
