Run 15: release 1.1, the power levers
=====================================

Release 1.0 draws 62.63 mW in the sign-off's power check (bench workload,
125 MHz, typical corner), and the next stepping must draw at most 56.3 mW with
every other target held. Run 14 found where the power goes and planned the
levers. This run puts two of them into the RTL (per-bank stage SRAM enables and
15 clock gates), builds revision A on the new RTL, maps revision B onto its
spares, and signs both off. The new base draws 51.72 mW, 17.4% less than
release 1.0.

RTL changes
-----------

Each commit names the power figure of run 14 that calls for it.

==========  =================================================  ===================================
Commit      Change                                             Figure
==========  =================================================  ===================================
0d7df24     Each stage bank has a registered enable. A write   the eight banks share one enable,
            enables all eight, a read only the banks that      high on 37.8% of the cycles, while
            some path's pointer names at the pass's level      a bank is read or written on 17.5%
            (the read mask)                                    to 35.3% (8.72 mW planned)
bfc3e45     The first read of a pass, which can come in its    as above (without it the workload
            start cycle, takes the mask being loaded           failed on codewords 4 and 5)
f8bb2a8     Clock gates on the read data flops of all 12 SRAM  ungated registers that change on
            wrappers (open one cycle after a read), the        few cycles: read data flops
            pointer table (prunes and pass starts) and the     2.21 mW, pointer table 0.95 mW
            lanes' two frame buffer words
5114ec7     The read mask takes levels 3 to 9, so the unused   24 flops fewer than the first cut
            level 10 column of the pointer table stays unused
78f3d47     The layout hangs each SRAM's clock pin on the      the read data flops' gate must not
            tree above the gate of its read data flops         delay them ahead of their macro
==========  =================================================  ===================================

The specification's "Data layout and schedule" section describes the enables
and the gates. Synthesis gives 119,536 cells by its own count (the sign-off
counts 119,524, and 118,621 in release 1.0), of them 17,810 registers
(17,782) and 132 clock gates (117).

Layout changes
--------------

Five faults of the first layouts on the new RTL were fixed in the flow, each
after a run that showed it:

- The sign-off's electrical check failed on the trial layout of run 14 on 7
  clock-gate test-enable pins at the slow corner (worst
  ``u_stage_mem.u_s2.u_data_gate.u_cell/SCE``, 2.568 ns against 2.507 ns). The
  placer does not see clock nets, so it put each new read data gate next to its
  enable flop, and the tree builder then moved the gate up to 1.2 mm to its
  registers. Their ``scan_en`` wire (``rebuffer19454``, a buf_1 driving 7 pins
  over 1,491 x 404 um) grew with it, and the case analysis on ``scan_en`` hid
  it from the tree stage's repair. The clock tree stage now repairs the test
  nets once more with the case analysis lifted, as the placement stage does
  (14 buffers on 14 nets). The electrical check then passed (19 of 19).
- The first layout of this run failed our floorplan check: a row point lay
  103.2 um from the nearest spare set (limit 100 um). The spares stage chose its
  sites within 90 um, but the legalizer moved set 6 by 14 um in the crowded
  mouth of the channel between S4 and S5. The spares stage now packs each set
  on legal sites of three rows and holds it (FIRM), at its site or the nearest
  free one within 15 um and two rows, so that the placement stage no longer
  moves it. All 347 sets were held, and the farthest row point was 96.4 um
  from a set (release 1.0: 96.5 um), at a spare share of 2.71%.
- The sign-off of that layout then failed its die area goal:
  ``die_area_um2: 5.8378e+06 (at most 5.818e+06)``. The floorplan derived the
  core from the cell area, and the new RTL's 11,609 um2 of extra cells made it
  2932.8 x 1954.3 um. The floorplan now holds the core frozen at the RTL
  freeze, 6,100 sites by 516 rows (2928.0 x 1950.5 um, die 5,817,190 um2), and
  logs the derived size beside it. The new cells start at 62.3% in it.
- In the held core the clock tree stage stopped: every leaf net above RE1's
  read data gate already drove 8 pins, so no net had room for the SRAM's clock
  pin. The stage now hangs the pin one level higher when the nets at its level
  are full (RE1 only, on ``clknet_4_2__f_clk``).

- The sign-off's electrical check of the held core then failed on one SRAM
  input at the slow corner: ``u_stage_mem.u_s0.u_macro/A_DIN[11] 0.5961 ns
  (at most 0.5952)``. Timing repair at global route had put a buf_1
  (``rebuffer36549``) 441 um from S0, and the estimate passed its slew. A
  first fix, a slew repair with a 10% margin on every limit after the setup
  repair, added 1,241 buffers, and the router then left a Metal2 short at S6's
  address pins that neither the route stage nor the ECO stage cleared. It was
  dropped. The route stage now takes the SRAM inputs alone after its timing
  repair: where the estimate reads more than 0.45 ns, three quarters of the
  limit, a buffer or inverter driver is sized up one step, and another driver
  (a hold delay cell) gets a buf_2 before the pin.

The final layout of the run has 333 spare sets, all held, at a share of 2.60%
and a reach of 96.4 um.

Levers, before and after
------------------------

Power by kind, from the sign-off's ``power/instances.tsv`` of each layout
(``scripts/power_breakdown.py``), in mW:

=========================  ===========  ===========  ======
Kind                       Release 1.0  Release 1.1  Change
=========================  ===========  ===========  ======
SRAM                       28.068       22.065       -6.003
flop (functional)          15.805       12.175       -3.630
clock buffer               10.151       9.162        -0.989
logic                      3.737        3.777        +0.040
repair, hold, port buffer  2.756        2.446        -0.310
spare                      1.852        1.798        -0.054
clock gate                 0.259        0.301        +0.042
total                      62.628       51.722       -10.906
=========================  ===========  ===========  ======

Lever A, the per-bank enables, took the eight stage banks from 24.92 mW to
18.91 mW. Each bank's enable duty now follows its reads (writes stay on all
eight banks):

======  ==========  ==========  ===========  ===========
Bank    MEN before  MEN after   mW before    mW after
======  ==========  ==========  ===========  ===========
S0      37.8%       37.2%       3.114        3.070
S1      37.8%       32.6%       3.114        2.713
S2      37.8%       30.4%       3.115        2.545
S3      37.8%       28.2%       3.115        2.373
S4      37.8%       25.4%       3.115        2.158
S5      37.8%       26.1%       3.115        2.209
S6      37.8%       23.0%       3.114        1.971
S7      37.8%       21.8%       3.114        1.875
======  ==========  ==========  ===========  ===========

The lever saved 6.00 mW where run 14 counted 8.72 mW, because every bank is
still written on every write cycle (17.9%); run 14's figure also left out the
writes of invalid slots. Holding those writes back needs the slot valid bits in
the stage memory's write path, which the levers of this run did not need.

Lever C, the 15 gates, took 876 functional flops off the ungated clock (1,695
before, 819 after) and the ungated clk leaves from 711 to 538. Flops fell by
3.63 mW and clock buffers by 0.99 mW, 4.62 mW in all against 4.58 mW that run
14 counted for these 15 registers (6.73 mW for all 44). The spares fell by
0.05 mW because the held core has 333 sets, not 341.

Levers not used
---------------

- B (no bank read dropped for a replay, 0.55 mW more than A) costs cycles
  against the 3,000-cycle limit and is not needed.
- C on the other 29 ungated registers (about 2.1 mW): their enables come from
  ports or state decodes, or gating them would change revision B's TIE patch,
  which reads them on spares.
- D (spare flops on gated leaves, 2.75 mW): not used. A spare flop on a gated
  leaf only captures while its gate is open, so a metal-only fix that needs an
  always-clocked flop would have to find one of the few spares left on ungated
  leaves, and the target is met with 4.5 mW in hand without it.
- E (hold margin) and F (buffers removed where slack allows, at most 0.38 mW of
  the 2.05 mW that the rebuffers draw, since their nets keep their load) were
  not used; see below for the hold margin.

Hold margin
-----------

The flow repairs hold to 0.10 ns beyond the 50 ps uncertainty, after the clock
tree and again at global route. The repair works on estimated parasitics,
before detailed routing, and the sign-off reads the extracted layout: in
release 1.0 a repair to +0.100 ns came out at +0.074 ns in the sign-off, so
26 ps went between the global-route estimate and the sign-off. The margin
also covers revision B, whose ECO reroutes nets on the frozen base with no
new hold buffer. ``make hold-margin`` takes the clock tree stage's hold buffers
out of its database and repairs again at each margin, one session a margin:

==========  ============  ============================
Margin      Hold buffers  Worst hold after repair
==========  ============  ============================
0.00 ns     98            +0.020 ns
0.03 ns     159           +0.031 ns
0.05 ns     223           +0.050 ns
0.10 ns     1,502         +0.100 ns
==========  ============  ============================

These figures are from the first layout of this run (before the spares were
held; the tree stage inserted 1,507). Going from 0.05 to 0.10 ns costs about
1,280 buffers at the tree stage, mostly on scan shift paths, whose slack at the
estimate lies between 0.05 and 0.10 ns. In power they cost nothing that
matters: all hold buffers of the new base (4,214) draw 0.184 mW. A smaller
margin would leave less than the 26 ps lost before the sign-off, so the margin
stays at 0.10 ns.

The new base has 4,214 hold buffers against 2,683 in release 1.0. On the
layout with the spares held, the clock tree stage found 3,241 endpoints under
the margin before repair (worst -0.13 ns) against 1,944 (worst -0.08 ns) on
the first layout of this run, whose spares moved; most of the added buffers
sit on scan shift paths. The cause of the difference was not analysed.

Function
--------

On the new RTL (commit fea40b3, the same RTL as the release): the model's tests
(26 passed), all 11 bench runs under Verilator and under the four-state
simulator, the leaf engine's unit bench, the four-state reset check, and the
sign-off's lock, design, bench, coverage and mutant checks passed (2,749 cycles
for RM(3,10), as before). The sign-off's gate simulation, equivalence and rtl
checks passed in the sign-off runs below, and our own exact equivalence proofs
(final netlist against synthesis, synthesis against the RTL) gave EQUIVALENT.

The mutant check passed, with four survivors, two of them new:

- 12: ``u_stage_mem.u_s4.read_done`` stuck at 1. The read data gate then opens
  on every cycle. The macro output holds between reads, so the data is the same
  and only power differs.
- 105: ``prune_done`` inverted in the logic of ``u_stage_mem.read_mask``. The
  mask then never loads and every read enables all eight banks, again the same
  data at more power.

Neither is visible at a port, so the locked bench cannot see them. Two unit
benches now kill both (``make unit``): ``tb/rmdec_sram_wrapper_tb.sv`` checks
both wrappers against a reference memory and checks that the read data flops'
clock rises only after a read or in shift, and ``tb/rmdec_stage_mem_tb.sv``
drives the stage memory as the sequencer does, checks every path's read data
against a model of the pointer table, and checks each bank's enable, cycle by
cycle, against the read mask. ``make test-unit-mutants`` applies both mutations
(and the same stuck-at in the 256x32 wrapper, and the inversion applied to the
whole table) to a copy of the RTL: each bench fails on each mutant and passes on
the RTL (6 of 6). The other two survivors are release 1.0's (14 and 107, listed
in the README). Other power-only mutants of this kind, such as the stage
memory's data gate or table gate held open, would survive both benches.

Sign-off
--------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit db70003, started at 18:25 and ended at 20:09 (104 min). It rebuilt both layouts
(the same final DEFs, byte for byte, as the working tree's) and ran the
sign-off on both configurations and our own checks. An earlier start of the
same run at 18:16 was stopped: a sign-off of the run before it, left running
when that run was stopped, still wrote into the same build folder, and the
sign-off refused the folder (``holds files that signoff did not write``).
Nothing of that start is used. Revision A:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 642 s
   PASS  gatesim      22 of 22 items passed, 1024 s
   PASS  clocks       16 of 16 items passed, 1042 s
   PASS  power        4 of 4 items passed, 1485 s
   PASS  ir           2 of 2 items passed, 1781 s
   PASS  routing      5 of 5 items passed, 2108 s
   PASS  lvs          11 of 11 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 2454 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=2749 synth_cells=1.1952e+05 die_area_um2=5.8172e+06
     core_area_um2=5.711e+06 cell_area_um2=2.4158e+06 wire_length_um=9.1728e+06
     power_mw=51.722 period_ns=8 setup_slack_ns=1.0139 hold_slack_ns=0.080326
   SIGNOFF PASS rmdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (lock, design, size, bench, coverage, placement,
structure, grid, antenna, crossings, equiv, macros, mutants, parasitics,
electrical, corners, exceptions, constrained, sdc, rtl). The record was
written, not compared, since the layout is new.

================================  ================  ================
Figure                            Release 1.0       Release 1.1
================================  ================  ================
Setup slack, slow (ns)            +0.813            +1.014
Hold slack, fast (ns)             +0.074            +0.080
Power (mW)                        62.63             51.72
Cell area (mm2)                   2.378             2.416
Synthesized cells (sign-off)      118,621           119,524
Die area (um2)                    5,817,190         5,817,190
Wire length (m)                   9.03              9.17
Clock slew at flops, typ (ps)     73.9              63.9
IR drop, VDD and VSS              0.055%, 0.051%    0.07%, 0.08%
Codeword cycles, RM(3,10)         2,749             2,749
================================  ================  ================


Revision B on the new base
--------------------------

The ECO stage mapped the same gate lists (``eco/llr_ready.gates``,
``eco/tie.gates``) onto 77 spares of the new base by register and port names
and rerouted 179 nets (193 by the sign-off's count), with 0 router and 0
antenna violations. The spares that serve the three new registers are
``spare_148_9`` (``u_ingest.ready_prev_q``), ``spare_124_9``
(``u_cdc.tie_hold``) and ``spare_244_9`` (``u_ahb_regs.tie_q``), and
``doc/revb_mapping.rst`` lists every gate. The sign-off's crossings check of
revision B failed on the first new base, because the qualified crossing of the
tie flag named release 1.0's spare (``spare_333_9``). The spare changes with
each new base, so both revision B configurations now name ``spare_124_9``, and
the reset check's register table of revision B was generated again.

Revision B's sign-off in the same run:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 500 s
   PASS  slack        39 of 39 items passed, 665 s
   PASS  gatesim      24 of 24 items passed, 1487 s
   PASS  frozen       6 of 6 items passed, 1591 s
   PASS  power        4 of 4 items passed, 1776 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_codeword_cycles=2749 synth_cells=1.2037e+05 die_area_um2=5.8172e+06
     cell_area_um2=2.4158e+06 power_mw=51.725 setup_slack_ns=1.0106 hold_slack_ns=0.080112
   SIGNOFF PASS rmdec_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no cell added, removed, moved or resized, no change of
ports, pins, pin order, outline or base layers, and 193 nets rerouted.

Our own checks then ran in the same clone: the four-state reset checks of the
RTL and of both routed netlists with their register tables and tests, the
routed-layout check, the scan shift of both netlists and its test, the
floorplan check and its test, the four equivalence proofs (EQUIVALENT), and
the XOR of the base layers (139 layers compared, every one the same). The
XOR's own test then failed on one case:

.. code-block:: text

   FAIL test_metal2_shape_added_passes:
   8 passed, 1 failed
   make: *** [Makefile:482: signoff] Error 2

The case adds a Metal2 square in a free spot and expects the XOR to pass. Its
helper took the box centre of the first free polygon, which in this layout is
concave, and the square landed on a wire, so the helper's own assertion
stopped the case before the XOR ran. The CI dry run of db70003 failed in the
same place. Commit c1f0ee0 takes a corner of the free region instead, and the
old test was seen to fail and the new one to pass on this layout. In the same
clone at c1f0ee0, which changes nothing else, ``make test-xor`` passed (9 of
9). The next check of ``make signoff``, the timer correlation, failed:

.. code-block:: text

   setup: 23 endpoints, difference -0.8 to +30.0 ps, worst sign-off 1.0139 ns, worst ours 1.0438 ns
   hold: 23 endpoints, difference -13.9 to +6.3 ps, worst sign-off 0.0803 ns, worst ours 0.0803 ns
   timing correlation FAIL (12 endpoints over 20 ps)

The 12 endpoints are 11 registers of ``u_message.g_slot[6].slot_message`` and
``u_pruner.ahead_q[20]``, each 28 to 30 ps more optimistic in our timer. Set
stage by stage beside the sign-off's report (``timing_correlation.py stages``
on ``slot_message[134]``), the difference builds up in the ``clk`` tree's top
buf_16 stages, about 10 ps each, in the launch clock (+21 ps at
``clkbuf_2_0__f_clk``) and more in the capture clock, which reaches the
register through ``clkbuf_leaf_3_clk`` and the slot's clock gate (+34 ps):

.. code-block:: text

   launch   clkbuf_2_0__f_clk/X                 sg13g2_buf_16   0.7010   0.6800    +21.0  +13.3
   capture  clkbuf_leaf_3_clk/X                 sg13g2_buf_16   8.8611   8.8330    +28.1   +8.5
   capture  u_message.g_slot[6].u_slot_gate...  sg13g2_slgcp_1  9.1032   9.0714    +31.8   +3.7
   slack                                        1.0438   1.0139  +29.9 ps

A slow SPEF with the resistance unscaled, as the sign-off scales it, brought
the worst difference to 24.3 ps, so our resistance factor explains about
6 ps. The rest was not explained in this run, and the item stays open. The
sign-off's own slack is not affected. ``make signoff`` stopped there, so the
correlation's own test did not run; revision B's correlation was run
separately: the same pattern, -0.8 to +30.3 ps on setup (13 endpoints over 20 ps) and -13.9 to +6.3 ps on hold.

A CI dry run (``.ci/run`` with an empty HOME in a clean clone of db70003) ran
beside the release run and passed every step up to the same XOR test, in 41
minutes. With c1f0ee0, ``make test-xor`` in that clone passed.



Not checked
-----------

- The power figures are the sign-off's typical corner with a zero-delay
  activity run, so glitch power is not in them, and the SRAM figures rest on the
  macro views that the sign-off uses.
- The stage memory unit bench checks read data order, tag and a time-out, not
  its latency, and neither unit bench resets in the middle of traffic.
- The stage memory takes a prune over a pass start when both come in one cycle.
  The sequencer never asks for both, and no check looks for it.
- The extra DRC rules and the density rules were not run on the new layouts.
