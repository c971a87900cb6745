# jaufen_ldpc, functional mode

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan is off in this mode: flops take functional data, clock gates follow their enables
# and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Sifted key in (clk)
set_input_delay {*}$core -max 3.5 [get_ports {key_in_valid key_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {key_in_valid key_in_data[*]}]
set_output_delay {*}$core -max 3.5 [get_ports key_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports key_in_ready]

# Syndrome and revealed values in (clk)
set_input_delay {*}$core -max 4.3 [get_ports {syn_in_valid syn_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {syn_in_valid syn_in_data[*]}]
set_output_delay {*}$core -max 4.3 [get_ports syn_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports syn_in_ready]

# Reveal requests out (clk)
set_output_delay {*}$core -max 3.9 [get_ports {rvl_out_valid rvl_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rvl_out_valid rvl_out_data[*]}]
set_input_delay {*}$core -max 3.9 [get_ports rvl_out_ready]
set_input_delay {*}$core -min 0.0 [get_ports rvl_out_ready]

# Corrected key out (clk)
set_output_delay {*}$core -max 3.1 [get_ports {key_out_valid key_out_last key_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {key_out_valid key_out_last key_out_data[*]}]
set_input_delay {*}$core -max 3.1 [get_ports key_out_ready]
set_input_delay {*}$core -min 0.0 [get_ports key_out_ready]

# Core reset, test controls and core chains (clk), a quarter of the period
set core_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_input_delay {*}$core -max 2.174 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 2.174 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs

# Host chain (hclk), a quarter of the period
# Its last flop drives scan_out[15] in this mode too.
set_input_delay {*}$host -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$host -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[15]}]

# AHB-Lite slave and interrupt (hclk)
# hresetn has no synchronizer, so its recovery and removal are timed against hclk like any AHB input.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$host -max 10.0 $ahb_inputs
set_input_delay {*}$host -min 0.0 $ahb_inputs
set_output_delay {*}$host -max 10.0 $ahb_outputs
set_output_delay {*}$host -min 0.0 $ahb_outputs

# Asynchronous core reset
# rst_n is asserted at any time and released through the core reset synchronizer, whose second
# stage absorbs a recovery miss. Its delay is bounded to one core period, and hold is not timed.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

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

# Each one-bit crossing enters the first stage of a sync_2ff, and the bridge's address, data and
# read data are held stable by the four-phase request and acknowledge around them. We bound every
# such path to one core period, so the synchronized qualifier never overtakes its data, and leave
# hold untimed because the two clocks have no phase relation.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to $core_to_host
set_false_path -hold -from [get_clocks clk] -to $core_to_host
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to $host_to_core
set_false_path -hold -from [get_clocks hclk] -to $host_to_core
