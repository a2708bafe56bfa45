# pds_top settings

# synthesis: the partitions are hardened, so the top sees them as black boxes
set synth_params {}
set synth_blackboxes {pds_slice pds_pathmon}
set clock_period_ps 1176

# Floorplan. The die is a 2:1 rectangle whose height is set by the two slice rows and
# the central channel, so it follows the slice outline.
set partitions {pds_slice pds_pathmon}
set core_margin 1.08
set west_column 135.0
set central_channel 24.0
set column_channel 12.0
set partition_halo 1.0

# placement
set place_density 0.55
set hold_margin_ps 10
