Run 01: first synthesis at full size
====================================

We synthesized the complete RTL at LEAF_ENGINES = 3, the planned value, at
the slow corner (1.08 V, 125 C) with the kit's LEF for wire loads, and again
at LEAF_ENGINES = 2 to choose the engine count.

=================  =============  =============  ==============================
LEAF_ENGINES       Cells          Logic cells    Standard-cell area
=================  =============  =============  ==============================
3 (first netlist)  118,574        111,690        1.85 mm\ :sup:`2`
3 (complete RTL)   118,908        112,057        1.86 mm\ :sup:`2`
2                  about 103,000  96,412         not recorded
=================  =============  =============  ==============================

Logic cells are counted as the sign-off counts them, buffers and ties aside.
The plan asks for the engine count nearest 105,000: 112,057 is 6.7% over and
96,412 is 8.2% under, so LEAF_ENGINES stays at 3. Both are well within the
1.5 times 140,000 that the size check allows.

- The netlist has 18,145 registers, 125 clock gates and the twelve SRAMs
  (1.40 mm\ :sup:`2`).
- The synthesis estimate met 8.0 ns with 0.04 ns to spare on the worst path,
  in the lanes' fused split (``u_lanes.g_serial[2]``); no path missed badly
  enough to relax the clock.
- The units are larger than the plan's estimates: each leaf engine about
  15,700 cells (plan 14,000), the message store about 16,000 (plan 8,000,
  because every slot's 176 bits are copied from its parent at each prune),
  the lanes about 22,000 (plan 14,000) and the direct leaves about 8,000
  (plan 3,000).
