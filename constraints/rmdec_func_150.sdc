# CLOCKS
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]

set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Both test inputs are 0 in functional use, so the reset synchronizers and clock gates are timed as in use.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is 0 in functional use, so only the functional data inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# LLR PORT
set llr_inputs [get_ports {llr_valid llr_data[*]}]
set_input_delay {*}$core_outside -max 4.333 $llr_inputs
set_input_delay {*}$core_outside -min 0.0 $llr_inputs
set_output_delay {*}$core_outside -max 4.333 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports llr_ready]

# MESSAGE PORT
set_input_delay {*}$core_outside -max 3.0 [get_ports msg_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports msg_ready]
set message_outputs [get_ports {msg_valid msg_data[*] msg_last}]
set_output_delay {*}$core_outside -max 3.0 $message_outputs
set_output_delay {*}$core_outside -min 0.0 $message_outputs

# AHB-LITE PORT AND INTERRUPT
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$fabric_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 14 shift on clk and chain 15 on hclk. They carry no functional data, and the
# delays only keep the ports from being unconstrained ends once the chains are stitched, so
# they keep the 125 MHz grade's 2.0 ns.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[15]}]

# CROSSINGS BETWEEN CLK AND HCLK
# The two clocks are asynchronous. Every crossing (RUN, BUSY, the done toggle and its status word,
# CODE and the hresetn release) goes through a synchronizer or is qualified by one, so each path is
# bounded to one core period and has no hold check.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the core side, for the fabric-to-core direction.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks: the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check in the fabric-to-core direction either, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# CORE RESET
# rst_n is asserted asynchronously and released through the core's reset synchronizer and the
# fabric's 2-flop synchronizer, so it has no input delay and is bounded to one core period.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
