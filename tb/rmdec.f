rtl/rmdec_sync.sv
rtl/rmdec_reset_sync.sv
rtl/rmdec_clock_gate.sv
rtl/rmdec_sram_512x64.sv
rtl/rmdec_sram_256x32.sv
rtl/rmdec_cdc.sv
rtl/rmdec_ahb_regs.sv
rtl/rmdec_ingest.sv
rtl/rmdec_stage_mem.sv
rtl/rmdec_lanes.sv
rtl/rmdec_leaf_direct.sv
rtl/rmdec_fht_engine.sv
rtl/rmdec_pruner.sv
rtl/rmdec_reencoder.sv
rtl/rmdec_message.sv
rtl/rmdec_sequencer.sv
rtl/rmdec.sv
tb/models/sg13g2_slgcp_1.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/rmdec_tb.sv
tb/rmdec_stage_mem_checks.sv
