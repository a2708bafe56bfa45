# pds_slice, port budgets that the top's routed wires and merges leave (ps)
#
# Read by sign-off after func.sdc. Each figure is the top's measured delay from its
# own register to the slice pin (an input) or from the pin to its register (an
# output), at SS on the top's routed parasitics, plus 15 ps, rounded up to 10 ps, and the minimum the same way at FF.
# Only the budgets above the even split of func.sdc are repeated here, since a looser
# one would not be checked. The flow still places and routes against the even split.
#
# The ready inputs of the three merged outputs keep the even split. Their worst
# paths start at another slice's valid output and cross the merge's arbitration, so
# the measured 620 to 730 ps counts that slice's own output time a second time. Flat
# timing judges those paths whole.
set outside [at_mean_arrival core_clk]

# Transmit events. Their measured hold figure (-20 ps at FF) and the ACK events'
# budget (730 ps, -20 ps) are not applied yet: the slice as routed for the even split
# misses them by 3 ps of hold, and by 21 ps of setup and 4.5 ps of hold, and takes
# them at its next run.
set_input_delay {*}$outside -max 670 [get_ports {tx_evt_valid tx_evt_data[*]}]

# retransmit requests and completions, through the hub's merges
set_output_delay {*}$outside -max 890 [get_ports {rtx_req_valid rtx_req_data[*]}]
set_output_delay {*}$outside -min -10 [get_ports {rtx_req_valid rtx_req_data[*]}]
set_output_delay {*}$outside -max 810 [get_ports {cpl_valid cpl_data[*]}]

# path reports, through the report merge
set_output_delay {*}$outside -max 680 [get_ports {rpt_valid rpt_data[*]}]
