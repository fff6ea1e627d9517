set out $env(STAGE_OUT)

# LIBRARIES
# The cells' Liberty comes first, since the first file sets the units.
foreach lib $env(LIBS_SLOW) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) {
    read_lef $lef
}

# Scan flops come in with the scan swap, and the latches, delay cells, three-state drivers and
# the plain clock gate are not used by the design.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_dfrbp_2
}

# The library bars the scan clock gate, which the RTL instantiates behind its wrapper.
unset_dont_use sg13g2_slgcp_1

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the proof against the RTL can
# pair them, and constant or equal registers are not joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# DESIGN
read_rtl -top rmdec -parameter LEAF_ENGINES=$env(LEAF_ENGINES) {*}$env(RTL_FILES)
set_thread_count $env(THREADS)
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/rmdec.v
