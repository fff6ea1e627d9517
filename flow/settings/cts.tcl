# CLOCK TREE
# IHP's Liberty limits every net to a fanout of 8, clock nets included.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# One stage ahead of the read data flops left an SRAM clocked 80 ps after some
# of them, from the wire to its clock pin and the spread between leaves.
set sram_clock_lead 2

# SRAM CLOCK LEAD
# Planned lead of each SRAM group's clock over its read data flops, late arrivals
# at the slow corner on the placement estimate after the tree. Routing takes about
# 0.2 ns of it back (run 18), and the 512x64 read needs about 0.6 ns at 150 MHz.
set sram_clock_leads {
  RM_IHPSG13_1P_512x64_c2_bm_bist 0.95
  RM_IHPSG13_1P_256x32_c2_bm_bist 0.30
}

# REPAIR AFTER THE TREE
set setup_margin 0.05
set hold_margin 0.10
