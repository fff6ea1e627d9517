Run 08: whole sign-off after the Metal1 ECO, SIGNOFF PASS
=========================================================

The whole sign-off run (``signoff run signoff/rmdec.toml --record``) judged
the layout that the flow of commit 688129d builds, with an empty pending
list. The ECO stage rerouted one net (``_076311_``) away from RE1's Metal1
obstruction, and the layout is otherwise run 07's. The run took 56 minutes
and wrote ``runs/signoff.csv``. A clean clone of the same commit, run by
``.ci/run`` with an empty HOME, built the same final DEF.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  placement    3 of 3 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  structure    7 of 7 items passed, 285 s
   PASS  grid         7 of 7 items passed, 435 s
   PASS  antenna      1 of 1 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 617 s
   PASS  crossings    10 of 10 items passed, 650 s
   PASS  equiv        6 of 6 items passed, 722 s
   PASS  macros       11 of 11 items passed, 793 s
   PASS  parasitics   3 of 3 items passed, 921 s
   PASS  electrical   19 of 19 items passed, 923 s
   PASS  slack        39 of 39 items passed, 949 s
   PASS  corners      12 of 12 items passed, 957 s
   PASS  gatesim      22 of 22 items passed, 1464 s
   PASS  exceptions   3 of 3 items passed, 1484 s
   PASS  clocks       16 of 16 items passed, 1486 s
   PASS  constrained  19 of 19 items passed, 1486 s
   PASS  sdc          23 of 23 items passed, 1488 s
   PASS  power        4 of 4 items passed, 1769 s
   PASS  ir           2 of 2 items passed, 2257 s
   PASS  routing      5 of 5 items passed, 2772 s
   PASS  rtl          7 of 7 items passed, 2773 s
   PASS  lvs          11 of 11 items passed, 3209 s
   PASS  drc          3 of 3 items passed, 3362 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes that the run printed, and what they leave out:

- DRC ran the kit's main rules with no marker. The extra rules were not run
  (``[decks] extra_rules = false``), and neither were the density rules: the
  layout has no metal fill.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The rtl check rests 92 of 56,310 compare points on 20,000 random cycles.
  Our own equivalence proves the routed netlist equal to the RTL exactly.
- Static IR drop is taken with ideal supplies at the 26 TopMetal2 pin shapes
  of each rail.
- Power comes from the bench workload without cell delays, so glitch power
  is left out.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup slack, func, slow             +0.749 ns
Hold slack, func, fast              +0.063 ns
Setup slack, shift, slow            +2.575 ns
Hold slack, shift, fast             +0.063 ns
Clock latency, skew, slew           2.16 ns, 264 ps, 72 ps
Static IR drop                      0.08% (1.0 mV)
Power (bench workload)              62.9 mW
Placed cells, cell area             161,502, 2.469 mm\ :sup:`2`
Die                                 2948.16 x 1973.16 um
Router violations, vias             0, 1,172,753
DRC markers (main rules)            0
==================================  ==================================

Our own checks on the same layout: ``make check-final`` (6 passed),
``make scan-shift`` (16 chains, 18,123 flops), ``make check-floorplan``
(0 failed) and ``make equivalence`` (both proofs EQUIVALENT), all in the CI
run of that commit.

Surviving mutants
-----------------

The mutant check passed its bars (96.7% of all mutants and 95.0% of the
control mutants killed) with two survivors. By our reading of the RTL in the
earlier mutant analysis (run 05), neither can be shown at the ports; that
rests on reasoning, not on a proof, so both stay listed as open:

- Survivor 14, ``u_pruner.cand_bits0[23]`` bit 7 stuck at 1: that bit
  matters only on the last RM(3,3) leaf.
- Survivor 105, bit 0 of the constant in ``group_count[k] + 8'd1`` in
  ``rtl/rmdec_lanes.sv``: ``group_count[3]`` feeds only repetition leaves.

No frame of the bench kills either, and no further test was written for
them in this run.
