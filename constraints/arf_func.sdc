source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_fabric -period 16.276 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# the SRAM views limit their data outputs to 6.4e-14 pF, a unit slip for the 64 fF where their load
# tables end, so those outputs are held to 64 fF here.
set_max_capacitance 0.064 [get_pins {*u_macro/A_DOUT*}]

set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# readout stream
set_input_delay {*}$core -max 3.7 [get_ports {rd_valid rd_first rd_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {rd_valid rd_first rd_data[*]}]
set_output_delay {*}$core -max 3.7 [get_ports rd_ready]
set_output_delay {*}$core -min 0.0 [get_ports rd_ready]

# cleaned stream
set_input_delay {*}$core -max 3.3 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 3.3 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data[*]}]

# stimulus bus
set_input_delay {*}$core -max 4.1 [get_ports {stim_in_valid stim_in_data[*] stim_strobe stim_region[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {stim_in_valid stim_in_data[*] stim_strobe stim_region[*]}]
set_output_delay {*}$core -max 4.1 [get_ports {stim_out_valid stim_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {stim_out_valid stim_out_data[*]}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$fabric -max 6.5 $axi_inputs
set_input_delay {*}$fabric -min 0.0 $axi_inputs
set_output_delay {*}$fabric -max 6.5 $axi_outputs
set_output_delay {*}$fabric -min 0.0 $axi_outputs

# scan ports, idle here but timed against the clock of their chain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_scan_in [get_ports {scan_in[6] scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.3 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.3 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 6.5 $fabric_scan_in
set_input_delay {*}$fabric -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric -max 6.5 $fabric_scan_out
set_output_delay {*}$fabric -min 0.0 $fabric_scan_out

# resets
# assertion is asynchronous and release passes a two-flop synchronizer in each domain, so the
# reset wires carry no single-cycle budget. They keep a bound of one core period instead.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# no hold requirement on an asynchronously asserted reset
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
# rst_fabric_n also feeds a synchronizer on the core clock. A zero input delay on that clock makes the
# synchronizer's data pin a timed endpoint, and the bound above replaces its single-cycle check.
set_input_delay {*}$core 0.0 [get_ports rst_fabric_n]
