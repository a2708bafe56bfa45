# pds_pathmon, functional mode (ps, fF)

# core clock, 850 MHz
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in functional use: scan_en and test_mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budget. Every path monitor port has a register at its edge and one in the top
# (report merge, notice router, entropy output stage or configuration bus), with the
# west column's wire between them. The top side needs about 50 ps of clock-to-output and
# at most 150 um of buffered wire (about 130 ps at SS), the path monitor side a pin
# buffer and a register setup (about 60 ps) and its own wire. An even split of the
# 1176 ps period leaves each side 588 ps, as for the slices.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget 588

# path reports
set_input_delay {*}$outside -max $port_budget [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports rpt_ready]
set_output_delay {*}$outside -min 0 [get_ports rpt_ready]

# unreachable notices
set_output_delay {*}$outside -max $port_budget [get_ports {unreach_valid unreach_conn[*] unreach_epoch[*]}]
set_output_delay {*}$outside -min 0 [get_ports {unreach_valid unreach_conn[*] unreach_epoch[*]}]

# clean entropy values
set_output_delay {*}$outside -max $port_budget [get_ports {ent_valid ent_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ent_valid ent_data[*]}]
set_input_delay {*}$outside -max $port_budget [get_ports ent_ready]
set_input_delay {*}$outside -min 0 [get_ports ent_ready]

# configuration bus
set_input_delay {*}$outside -max $port_budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# reset, registered in the top
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
