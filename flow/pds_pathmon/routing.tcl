# Routing settings. A partition routes on M1 to M6 only, since the top owns M7.
set blocks {}
set signal_layers M2-M6
set clock_layers M4-M6
set clock_rc_layer M5
set edge_keepout {M6 0.3}

# The ECO repairs slew on the extracted wires too: with the chains stitched by clock
# leaf, the last flop of a chain can lie far from its scan-out pin, and sign-off read
# 0.345 ns at a scan-out buffer after the first route at this outline.
set eco_repair_design 1
