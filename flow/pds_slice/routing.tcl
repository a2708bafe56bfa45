# Routing settings. A partition routes on M1 to M6 only, since the top owns M7.
set blocks {}
set signal_layers M2-M6
set clock_layers M4-M6
set clock_rc_layer M5
set edge_keepout {M6 0.3}

# The final revision's ECO repairs slew on the extracted wires as well: its first
# route left 0.345 ns at 16 inputs of the fast retransmit queue's read logic behind
# one NAND2x1, a select that timing repair alone never buffered. The first revision's
# slice signed off without it, so its flow stays as it was.
if {[info exists ::env(FINAL_REVISION)] && $::env(FINAL_REVISION) eq "1"} {
    set eco_repair_design 1
}
