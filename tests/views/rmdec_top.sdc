# CLOCKS
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# ON-CHIP VARIATION
# The model's timing checks already hold the block's derates, but its clock-to-output arcs are
# written without them. The block's cell derates put them back, and change no check.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 0.020 [all_outputs]

# BLOCK CLOCK ARRIVAL
# The block's budgets count from the clock at its reference register, which the model hides
# behind its clock pin. That register's late and early arrival at this corner (block_arrival,
# read from the block's own timing) are added to every input delay and taken from every output delay.
proc input_budget {clock ports delay} {
  set_input_delay -clock $clock -max [expr {$delay + $::block_arrival($clock,late)}] $ports
  set_input_delay -clock $clock -min $::block_arrival($clock,early) $ports
}

proc output_budget {clock ports delay} {
  set_output_delay -clock $clock -max [expr {$delay - $::block_arrival($clock,early)}] $ports
  set_output_delay -clock $clock -min [expr {-$::block_arrival($clock,late)}] $ports
}

# LLR PORT
input_budget clk [get_ports {llr_valid llr_data[*]}] 5.2
output_budget clk [get_ports llr_ready] 5.2

# MESSAGE PORT
input_budget clk [get_ports msg_ready] 3.6
output_budget clk [get_ports {msg_valid msg_data[*] msg_last}] 3.6

# AHB-LITE PORT AND INTERRUPT
input_budget hclk [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}] 5.0
output_budget hclk [get_ports {hreadyout hresp hrdata[*] irq}] 5.0

# SCAN PORTS
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
input_budget clk [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]] 2.0
output_budget clk [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]] 2.0
input_budget hclk [get_ports {scan_in[15]}] 2.0
output_budget hclk [get_ports {scan_out[15]}] 2.0

# CROSSINGS BETWEEN CLK AND HCLK
# The block's own bounds on its crossings, which are asynchronous and synchronized inside.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# CORE RESET
# rst_n is released through synchronizers inside the block, as in the block's own constraints.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
