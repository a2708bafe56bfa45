# pds_pathmon, scan shift mode (ps, fF)

# core clock, 100 MHz in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds scan_en and test_mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budget: half of the 10 ns shift period on each side of the edge, split as in
# the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget 5000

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
