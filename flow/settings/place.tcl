# GLOBAL PLACEMENT
set place_density 0.70
set timing_driven 1

# TIE SHARING
# The tie pins carry no limits, so Liberty's defaults bind their nets at the
# slow corner: 8 loads and 300 fF. Two of the 8 are left for pins that a
# metal-only ECO ties to a tie close by. Eight flop pins of 4.8 fF (RESET_B,
# the heaviest shared pin), each on a Metal3 branch of its own at 0.183 fF/um,
# reach 300 fF at 178 um. The reach is held to 100 um (185 fF), since the
# placement stage still moves flops after the ties are shared.
set tie_fanout 6
set tie_reach 100.0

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
set synchronizer_names {(?i)sync}
