# CORE SIZE
set core_utilization 0.62
set core_aspect 1.5
set spare_share 0.02
set die_margin_x 10.08
set die_margin_y 11.34
set row_height 3.78
set site_width 0.48

# The outline was derived from the frozen RTL (commit 7ae0752) and is held
# since, in sites and rows, so that a later RTL change keeps the die area.
set frozen_core_sites 6100
set frozen_core_rows 516

# MACROS
set macro_halo 40.0
set channel_min 50.0
# Two halos and four rows, for the read data flops of a pin edge that faces
# the next SRAM up or down the end column.
set column_channel 100.0
set bank_pattern {RM_IHPSG13_1P_512x64_c2_bm_bist}
set buffer_pattern {RM_IHPSG13_1P_256x32_c2_bm_bist}
set frame_buffer_names {(?i)(ingest|fb)}
set reencoder_names {(?i)(reenc|re[0-9])}
