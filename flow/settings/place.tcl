# GLOBAL PLACEMENT
set place_density 0.70
set timing_driven 1

# SPARES
set spare_cells {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_sdfrbp_1
}
set spare_reach 100.0
set spare_margin 10.0
set spare_dense_regions {u_ingest u_pruner {u_regs|u_ahb_regs|ahb}}

# Revision B compares the 17-bit final metrics of slots 0 and 1 among the
# pruner's metric registers, and decodes a STATUS read from 14 AHB inputs in
# the register block. The plain sets there hold too few of these gates.
set spare_extra_cells {
  u_pruner {sg13g2_xor2_1 sg13g2_xor2_1}
  u_ahb_regs {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2}
}

# SCAN
set core_chains 15
set fabric_chain 15
set scan_band 60.0
set synchronizer_names {(?i)sync}
