# pds_pathmon, port budgets that the top's routed wires leave (ps)
#
# Read by sign-off after func.sdc, as for the slice: the top's measured delay at SS on
# its routed parasitics, plus 15 ps, rounded up to 10 ps, where it is above the even
# split, and the minimum the same way at FF and SS, where it is below zero.
set outside [at_mean_arrival core_clk]

# entropy values
set_input_delay {*}$outside -max 680 [get_ports ent_ready]
set_output_delay {*}$outside -min -10 [get_ports {ent_valid ent_data[*]}]

# configuration bus
set_input_delay {*}$outside -min -10 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 600 [get_ports {cfg_rvalid cfg_rdata[*]}]

# scan chains, idle in this mode
set_input_delay {*}$outside -max 810 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 690 [get_ports {scan_out[*]}]
