# pds_top, scan shift mode (ps, fF)

# core clock, 100 MHz in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock, 100 MHz in shift, still asynchronous to core_clk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift holds scan_en and test_mode high: the clock gates are forced open and the
# reset synchronizer is bypassed, so scan controls the core reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# AHB-Lite to core. The request crosses through a two-stage synchronizer, and the
# address, direction and write data are held from before it rises until the acknowledge
# returns, so every path from hclk only has to settle within one functional core_clk period, as in func.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are unrelated, so hold between them is left to the synchronizer.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to AHB-Lite. The acknowledge crosses back through a two-stage synchronizer with
# the read data held behind it, so the same bound applies.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between the unrelated clocks is covered by the synchronizer, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# In shift every port gets half of the 10 ns period on each side.

# transmit events, from the transmit engine
set_input_delay {*}$core_outside -max 5000 [get_ports {tx_evt_valid tx_evt_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_evt_valid tx_evt_data[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports tx_evt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tx_evt_ready]

# retransmit requests, to the transmit engine
set_output_delay {*}$core_outside -max 5000 [get_ports {rtx_req_valid rtx_req_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rtx_req_valid rtx_req_data[*]}]
set_input_delay {*}$core_outside -max 5000 [get_ports rtx_req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rtx_req_ready]

# clean entropy values, to the transmit engine
set_output_delay {*}$core_outside -max 5000 [get_ports {ent_valid ent_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ent_valid ent_data[*]}]
set_input_delay {*}$core_outside -max 5000 [get_ports ent_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ent_ready]

# ACK/NACK events, from the receive parser, which is far
set_input_delay {*}$core_outside -max 5000 [get_ports {ack_evt_valid ack_evt_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ack_evt_valid ack_evt_data[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports ack_evt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ack_evt_ready]

# completions
set_output_delay {*}$core_outside -max 5000 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_outside -max 5000 [get_ports cpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_ready]

# AHB-Lite subordinate and its reset, which the fabric releases synchronously to hclk
set_input_delay {*}$fabric_outside -max 5000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn}]
set_output_delay {*}$fabric_outside -max 5000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Core reset. In shift the reset synchronizer is bypassed and the pin drives the reset
# logic directly. It is held inactive while the chains shift, so it gets no budget. Its
# delay counts from the clock's edge at the pin, not from the registers' mean arrival:
# with the mean as reference the bounds below lost the 500 ps of the tree's latency, and
# the pin reached the entropy port's register 43 ps late on the seventh route.
set_input_delay -clock core_clk -max 0 [get_ports core_rst_n]
# An asynchronous input keeps only a bound on its paths. Through the bypass the pin
# also reaches the ready and valid outputs without a register, and there the bound
# adds the outputs' 5 ns shift budget, which the tool subtracts again, so that those
# paths get the same 1,176 ps inside the block as those into registers.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers]
set_max_delay 6176 -ignore_clock_latency -from [get_ports core_rst_n] -to [all_outputs]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# scan chains. Chain 23 holds the top's hclk registers and counts from hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 5000 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric_outside -max 5000 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[23]}]
