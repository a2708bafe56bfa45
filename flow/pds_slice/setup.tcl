# pds_slice settings

# synthesis
# PSN_WINDOW must equal the RTL default, since the top instantiates the slice without an override.
set synth_params {PSN_WINDOW 160}
set synth_blackboxes {}
set clock_period_ps 1176

# Floorplan. The core is sized so that the final revision, with scan flops, macro hold
# buffers and taps, sits at 54% (the derivation is in the plan, section Floorplan).
set core_width 108.27
set core_height 108.27
set core_margin 1.08
set macro_halo 2.0
set back_to_back_gap 1.08
set merge_share 0.55

# placement
set place_density 0.60
set hold_margin_ps 10
