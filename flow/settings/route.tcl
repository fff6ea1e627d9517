# GLOBAL ROUTING
# Metal2 carries most pin access, so it keeps the largest reserve.
set layer_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100

# REPAIR AT GLOBAL ROUTE
set setup_margin 0.05
set hold_margin 0.10
# The SRAM inputs allow 0.595 ns at the slow corner, and the sign-off's
# extraction read one of them 1 ps over a slew that the estimate passed, so
# their buffer and inverter drivers are sized up from three quarters of it.
set sram_input_slew 0.45
set larger_driver {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8
}

# ANTENNAS AND FILL
set diode_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# DETAILED ROUTING
set route_end_iteration 64

# PIN ACCESS
# The turned end banks have their pins on a vertical edge.
set turned_banks {u_stage_mem.u_s6.u_macro u_stage_mem.u_s7.u_macro}

# EXTRACTION
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ECO
# The router keeps Metal1 0.18 um from an SRAM's Metal1 obstruction, but the
# kit's rule M1.e asks 0.22 um beside a wide line. Nets with Metal1 this close
# are routed again around a keep-out band.
set sram_metal1_band 0.3
