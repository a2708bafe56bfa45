# Routing settings. The top routes up to M7, over the partitions on M7 alone, and its
# clock on M5 to M7, estimated on M6.
set blocks {pds_slice pds_pathmon}
set signal_layers M2-M7
set clock_layers M5-M7
set clock_rc_layer M6

# The scan ports sit on the east edge, over 400 um from the west column's chains,
# and those nets read 0.19 ns short at global route against 0.002 ns of slack at
# placement, so setup is repaired there before detailed routing.
set repair_global_route 1

# From the fifth pass on, one tile took eight minutes a pass while 30 Rect Only
# markers on M5 stayed, so the router stops after six passes and the markers are
# judged from its report.
set route_iterations 6

# Repair limits for the top's long nets: the kit's slew limit on every pin, the
# partitions' included, and a repeater at least every 150 um. Below 151 um, the
# resizer warns that repeaters add delay on this kit's wires (RSZ-0065). A net that
# crosses a slice on M7 runs 112 um or more where no repeater can stand: at BUFx6f,
# sign-off read 0.475 ns of slew at the end of one on the seventh route, so the
# repeaters are BUFx12f.
set max_transition_ps 320
set max_wire_length_um 150
set wire_repeater_strength x12f

# Hold margin of the timing ECO. It covers the difference between the flow's
# extraction and sign-off's: at 4 ps, sign-off read one event input 1.5 ps short at SS
# on the second route. Much more buffers hundreds of endpoints that sign-off passes.
set eco_hold_margin_ps 6

# The core reset's pin is drawn square like the clock's, and left so it broke Rect Only
# on M5 where its wire joins it, so it is trimmed the same way.
set square_pins {core_rst_n}

# The ECO also repairs hold at TT: on the first route two entropy bits from the path
# monitor missed hold by 2.5 ps there and passed at FF, since the path monitor's
# clock-to-output and the top's tree scale differently between the corners.
set eco_corners {ss SS tt TT ff FF}

# The last ECO pass routes every signal net again on its guides (see flow/eco.tcl).
set eco_route_all 1

# Setup margin of every timing repair of the top. The partitions' views carry neither
# the derates of their own clock trees nor the slew that the top delivers at their
# inputs: on the seventh route, flat timing read a path from one slice through the
# retransmit merge's arbitration into another slice 54 ps worse than the top's timing
# on the views (-27.7 against +26 ps at SS), and sign-off read the ACK inputs 25 ps
# worse than the flow's extraction. The margin covers the larger of the two.
set setup_margin_ps 60

# The ECO's last pass gives each two-pin net that a partition blocks a repeater at each
# end of its run along the channel (flow/eco.tcl): on the eighth route six nets between
# the west column and the column channel reached 0.54 ns of slew round u_slice0.
set detour_repeaters 1

# The ECO's last pass routes the hub's trunk net, which feeds the slice branches and
# the port branches, at the plain width, and lets the detailed router run up to ten
# iterations (flow/eco.tcl). The net is named by flow/pds_top/cts.tcl after the fourth
# trunk buffer.
set eco_plain_clock_nets {clock_trunk_3_net}
set eco_final_route_iterations 10

# Slew margin of the last ECO pass's design repair, before its full route. On the
# eighth route, sign-off read 0.342 ns at SS (0.365 ns at FF) at the scan-enable pins
# of the hub's slice 1 queue, one BUFx12f to 50 registers over 44 um, and 0.330 ns at
# a buffer that a port-stage register drives 97 um up the column channel, where the
# flow's extraction read both under the 0.288 ns that a 10% margin aims at. Sign-off
# reads such nets at least 19% slower than the flow, so the last pass aims at 25%
# below the limit (0.240 ns). A slew repair after the full route, at the same margin,
# left 1,099 markers to its incremental route (runs/top_eighth_route.rst).
set eco_final_slew_margin 25
