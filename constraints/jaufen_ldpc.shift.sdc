# jaufen_ldpc, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shifting: every flop takes its scan input, every clock gate is forced open through SCE,
# and test_mode hands the raw reset to the flops past the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data transition
# The kit's delay tables step from 1.263 ns to their last point at 2.507 ns, the Liberty limit, and
# a transition beyond 1.263 ns is read off that coarse last interval. We keep every net inside it.
set_max_transition 1.2 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival hclk]

# Every port gets a quarter of the 40 ns period. Chains 0 to 14 shift on clk, chain 15 on hclk.
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] key_in_valid key_in_data[*] syn_in_valid syn_in_data[*] rvl_out_ready key_out_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] key_in_ready syn_in_ready rvl_out_valid rvl_out_data[*] key_out_valid key_out_last
    key_out_data[*]}]
set host_inputs [get_ports {scan_in[15] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {scan_out[15] hrdata[*] hreadyout hresp irq}]

# Core chains and links (clk)
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Host chain, AHB-Lite slave and interrupt (hclk)
set_input_delay {*}$host -max 10.0 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 10.0 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# Crossings between clk and hclk
set core_to_host [get_pins {
    control.host_slave.acknowledge_sync.first_stage*/D
    control.host_slave.core_reset_sync.first_stage*/D
    control.host_slave.interrupt_sync.first_stage*/D
    control.host_slave.read_data*/D
    control.host_slave.response_error*/D
}]
set host_to_core [get_pins {
    control.registers.request_sync.first_stage*/D
    control.registers.request_write*/D
    control.registers.request_address*/D
    control.registers.request_data*/D
}]

# The synchronizer first stages and the bridge registers of the functional mode still see both
# clocks here. As there, they are bounded to one period with hold untimed, because the two
# clocks have no phase relation.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to $core_to_host
set_false_path -hold -from [get_clocks clk] -to $core_to_host
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to $host_to_core
set_false_path -hold -from [get_clocks hclk] -to $host_to_core
