# pds_top settings of the last fixes on the routed database (flow/fix.tcl)

# Sign-off read 63.2 ps of clock slew at TT where the flow's worst corner reads
# 71.8 ps, so clock pins over 64 ps here (about 56 ps at sign-off, against 60) get their
# driver upsized; BUFx16f brought that pin to 61.4 ps in the flow's view.
set fix_clock_slew_ps 64
set fix_clock_driver BUFx16f_ASAP7_75t_L

# Routed leaf trim: leaves whose earliest register clocks more than 90 ps before the top's
# latest get pad buffers, BUFx2 at about 15 ps each at SS (as the tree's own pads). The
# flat skew limit is 100 ps; the partitions' registers lie between the top's extremes
# (485.0 to 551.0 ps at SS on the clean rebuild).
set fix_leaf_window_ps 90
set fix_pad_buffer BUFx2_ASAP7_75t_L
set fix_pad_step_ps 15

# Signal slew: sign-off's limit is 320 ps at SS, and this stage reads sign-off's
# extraction (322.8 ps at the final revision's worst pin in both), so loads over 300 ps
# get a buffer; BUFx4f drives half of a 106 um scan link well inside the limit.
set fix_slew_target_ps 300
set fix_slew_buffer BUFx4f_ASAP7_75t_L

# A routing blockage this far round a marker between a net and a partition, on the
# marker's layer: about two M6 tracks, enough to move the net's via off the partition's
# edge; and at most two routes
set fix_marker_keepout_um 0.25
set fix_marker_rounds 2

# Width of the trunk's pieces shorter than 641 nm, which may not be twice the minimum
# (64 nm, the trunk's rule): 96 nm, three times it
set fix_wide_width {M6 0.096 M7 0.096}
