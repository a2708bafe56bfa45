# Routing settings. A partition routes on M1 to M6 only, since the top owns M7.
set blocks {}
set signal_layers M2-M6
set clock_layers M4-M6
set clock_rc_layer M5
set edge_keepout {M6 0.3}
