# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan test holds test_mode at 1, which routes rst_n and hresetn around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en at 1: the flops take their scan inputs and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the fabric reset inactive while the chains shift; with test_mode at 1 it
# would otherwise reach core flops directly, with no recovery budget in this mode.
set_case_analysis 1 [get_ports hresetn]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
set llr_inputs [get_ports {llr_valid llr_data[*]}]
set_input_delay {*}$core_outside -max 5.2 $llr_inputs
set_input_delay {*}$core_outside -min 0.0 $llr_inputs
set_output_delay {*}$core_outside -max 5.2 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports llr_ready]

set_input_delay {*}$core_outside -max 3.6 [get_ports msg_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports msg_ready]
set message_outputs [get_ports {msg_valid msg_data[*] msg_last}]
set_output_delay {*}$core_outside -max 3.6 $message_outputs
set_output_delay {*}$core_outside -min 0.0 $message_outputs

set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$fabric_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# CROSSINGS BETWEEN CLK AND HCLK
# The tester runs the two clocks from separate sources and no chain crosses between them.
# Crossings keep a functional bound of one core period while shifting. One shift SDC serves
# both grades, so the bound is the 150 MHz grade's core period, 6.666 ns.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Fabric-to-core crossings keep the same bound while shifting.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks: the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check in the fabric-to-core direction either, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# CORE RESET
# With test_mode at 1, rst_n reaches the core's flops directly and the tester holds it still.
# The asynchronous core reset keeps the 150 MHz grade's core period while shifting, for the same
# reason. Its longest path runs through the reset tree to the pruner's flops.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]
# rst_n does not change while the chains shift, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
