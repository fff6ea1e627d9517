Run 10: the revision A base, SIGNOFF PASS
=========================================

Run 10 is the layout that the flow of commit aaddc2b builds, and the base of
revision B. It was built in a clean clone and judged there by ``make signoff
SIGNOFF_FLAGS=--record`` at commit 1271501, whose layout inputs are those of
aaddc2b (the commits between them add reports, views and revision B files).
The sign-off run took 50 minutes and wrote ``runs/signoff.csv``. Our own
checks that ``make signoff`` runs beside it all passed: the four-state reset
check, the routed-layout check, the scan shift through all 16 chains and its
test, and the floorplan check and its test. The release run
(``--release``) followed in the same clone; its verdict is below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (the clone could not reach the locked limits, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 40 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  structure    7 of 7 items passed, 179 s
   PASS  grid         7 of 7 items passed, 254 s
   PASS  antenna      1 of 1 items passed, 282 s
   PASS  crossings    10 of 10 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  macros       11 of 11 items passed, 595 s
   PASS  parasitics   3 of 3 items passed, 720 s
   PASS  electrical   19 of 19 items passed, 721 s
   PASS  slack        39 of 39 items passed, 746 s
   PASS  corners      12 of 12 items passed, 755 s
   PASS  gatesim      22 of 22 items passed, 1247 s
   PASS  exceptions   3 of 3 items passed, 1278 s
   PASS  constrained  19 of 19 items passed, 1280 s
   PASS  clocks       16 of 16 items passed, 1281 s
   PASS  sdc          23 of 23 items passed, 1282 s
   PASS  power        4 of 4 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  routing      5 of 5 items passed, 2475 s
   PASS  rtl          7 of 7 items passed, 2678 s
   PASS  lvs          11 of 11 items passed, 2916 s
   PASS  drc          3 of 3 items passed, 2998 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=2749 synth_cells=1.1862e+05 die_area_um2=5.8172e+06
     core_area_um2=5.711e+06 cell_area_um2=2.3783e+06 wire_length_um=9.0337e+06 power_mw=62.628
     setup_slack_ns=0.81277 hold_slack_ns=0.074262

The lock check printed N/A in this run because the clone stood where the
locked limits were not reachable; the release run compared them (PASS).

The release run (``signoff run signoff/rmdec.toml --release``, same clone,
same layout, 51 minutes) compared the figures with the record and applied the
release bars. The kit's extra DRC rules are left out at a release of over
10,000 cells.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  structure    7 of 7 items passed, 239 s
   PASS  grid         7 of 7 items passed, 326 s
   PASS  antenna      1 of 1 items passed, 380 s
   PASS  crossings    10 of 10 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  macros       11 of 11 items passed, 720 s
   PASS  parasitics   3 of 3 items passed, 860 s
   PASS  electrical   19 of 19 items passed, 861 s
   PASS  slack        39 of 39 items passed, 877 s
   PASS  corners      12 of 12 items passed, 901 s
   PASS  gatesim      22 of 22 items passed, 1408 s
   PASS  exceptions   3 of 3 items passed, 1444 s
   PASS  constrained  19 of 19 items passed, 1446 s
   PASS  clocks       16 of 16 items passed, 1447 s
   PASS  sdc          23 of 23 items passed, 1450 s
   PASS  power        4 of 4 items passed, 1692 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  routing      5 of 5 items passed, 2591 s
   PASS  rtl          7 of 7 items passed, 2626 s
   PASS  lvs          11 of 11 items passed, 2937 s
   PASS  drc          3 of 3 items passed, 3042 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Static IR drop: 0.055% (0.66 mV) on VDD at S7 and 0.051% (0.62 mV) on VSS.
The sign-off placed 148,699 cells (run 08: 161,502).

=====================================  ================  ================
Figure (sign-off)                      Run 08            Run 10
=====================================  ================  ================
Setup slack, slow                      +0.749 ns         +0.813 ns
Hold slack, fast                       +0.063 ns         +0.074 ns
Cell area                              2.469 mm2         2.378 mm2
Wire length                            8.98 m            9.03 m
Power (bench workload)                 62.9 mW           62.6 mW
Tie cells                              19,495            6,058 (682 of them spare)
Spares, share of placed logic          2.50%             2.66%
Router violations, DRC markers         0, 0              0, 0
=====================================  ================  ================

Notes that the run printed, and what they leave out: the kit's extra DRC
rules and the density rules were not run (``[decks] extra_rules = false``,
no metal fill); the SRAMs are black boxes in DRC and LVS; the rtl check rests
98 of 56,310 compare points on random cycles, while our own equivalence
(``make equivalence``, run on this layout) proves the routed netlist equal
to the RTL exactly; static IR drop is taken with ideal supplies at the 26
TopMetal2 pin shapes of each rail; power comes from a run without cell
delays.

What changed from run 08
------------------------

Three changes went into revision A before its base layers were frozen, each
judged by what revision B and a production hand-off need:

- Shared tie cells (run 09): a tie serves up to 6 pins within 100 um.
- Revision B's spare mix: two more xor2 in each set in the pruner's box, and
  two nand2, two nor2 and an inverter more in each set in the register
  block's box (the specification, Revision B).
- Flow fixes that run 09 showed were needed: the test nets' repair with the
  case analysis lifted, antenna repair on the held port nets, and further
  router calls while a violation is left.

The flow built the layout in a clean clone in about five minutes at 8
threads, with 0 router violations and 0 antenna violations, and the
floorplan check passed (starting utilization 62.3%, spares 2.66% of the
placed logic, farthest row point 96.5 um from a set).

Worst paths by class
--------------------

From ``make timing-reports`` on this layout: our own extraction of each
corner (``flow/extract.tcl``) and one timer session for each mode and corner.
Our timer reads the worst setup slack 0.25 ns below the sign-off's (0.559
against 0.813), as it read 0.594 against 0.749 on run 08 with the sign-off's
own parasitics. The cause was not found; the classes are ranked on one
consistent, pessimistic scale.

Setup, func, slow corner:

=======================  =======================================  ======  ==========================================
Class                    Start and end                            Slack   Largest stages (ns)
=======================  =======================================  ======  ==========================================
Overall                  ``u_sequencer.pass_src[0]`` to            0.559   nor2_1 0.889, a21oi_1 0.475, clock to Q
                         ``u_lanes.leaf_in_llr[126]``                     0.401, and3_1 0.360
SRAM read                S6 ``A_DOUT[62]`` to its capture flop    0.773   SRAM clock to output 6.802, wire 0.000
Pruner survivor loop     ``u_pruner.ahead_q[66]`` to               0.945   nand2_1 1.281, nor4_1 0.824, inv_1 0.419,
                         ``u_pruner.surv_parent[7]``                      buf_1 0.377
Lanes to stage banks     ``u_lanes.write_sel[0]`` to S2            1.553   nand2_1 1.292, inv_1 1.046, a22oi_1
                         ``A_DIN[57]``                                    0.938, clock to Q 0.449
LLR capture              ``llr_data[20]`` to a skid entry          0.832   dlygate4sd3_1 0.667, dlygate4sd1_1 0.254,
                                                                          buf_4 0.168
LLR ready                ``u_ingest.ready_q`` to ``llr_ready``     0.903   inv_1 0.384, clock to Q 0.358, buf_2
                                                                          0.318, inv_4 0.133
Message port, in         ``msg_ready`` to ``u_message.msg_data``   1.658   buf_1 0.361, buf_1 0.360, inv_1 0.341
Message port, out        ``u_message.msg_data[21]`` to the port    3.108   clock to Q 0.494, buf_1 0.187
AHB, in                  ``hresetn`` to the fabric reset           1.856   buf_2 0.201, buf_8 0.153
                         synchronizer (recovery)
AHB, out                 register to ``hrdata``, ``irq``           3.774   clock to Q, one output buffer
Crossing clk to hclk     ``u_cdc.metric_hold[0]`` to               6.292   four a22oi_1, 0.16 to 0.17 each
                         ``u_ahb_regs.hrdata_q[0]`` (max delay)
Crossing hclk to clk     ``u_ahb_regs.code_m_q[3]`` to             6.112   inv_1 0.708, mux2_1 0.378
                         ``u_ingest.code_m_q[3]`` (max delay)
=======================  =======================================  ======  ==========================================

Shift, slow corner: worst setup 1.856 ns, ``rst_n`` to
``u_pruner.slot_valid[5]`` ``RESET_B`` through the reset tree's buffers
(0.55, 0.50, 0.48 and 0.46 ns), since ``test_mode`` takes the reset around its
synchronizer. Hold, fast corner: 0.055 ns in both modes, the scan path from a
spare flop's ``Q`` to ``u_pruner.metric[58]`` ``SCD`` (one flop, no wire
delay to speak of). By class in func: SRAM inputs 0.071, message out 0.072,
lanes to banks 0.090, AHB in 0.090, message in 0.140, LLR capture 0.160,
survivor loop 0.227, LLR ready 0.316.

What limits each class, and the next step if it had to move:

- Overall and survivor loop: weak cells (x1) driving long wires with slews
  near 1 ns; the next step would be sizing those drivers up in the repair, not
  a new pipeline stage.
- SRAM read: the 512x64 clock to output takes 6.8 ns of 8; only the capture
  flop's place and the clock arrival are left, and both are already at their
  best (flop at the pin, macro clock early).
- Lanes to banks: the ``write_sel`` select fans out through a buffer tree to
  64 data pins per bank; duplicating the select register per bank would be
  next.
- LLR capture: the hold-fix delay cells on the inputs cost about 0.9 ns of
  the 2.56 ns left after the input budget; a smaller delay cell would be next.
- LLR ready: a flop, two inverters and the port buffer over 1.5 mm; moving
  ``ready_q`` to the west pins would give back about 0.5 ns.
- Message and AHB ports, crossings: far from their limits.
- Shift: the reset tree under ``test_mode``, 6 ns to spare.
- Hold: the tightest paths are flop-to-flop scan hops and SRAM data inputs
  against the macro's 0.4 ns hold time, 5 to 9 ps above the 50 ps uncertainty
  already in the constraints.

Surviving mutants
-----------------

The mutant check passed its bars with the same two survivors as run 08. Each
was examined again:

- Survivor 14 forces bit 7 of slot 2's rank-0 leaf bits
  (``cand_bits0[23]`` of the flattened vector in ``rtl/rmdec.sv``). The bit
  reaches the message store only for a leaf of 8 message bits, RM(3,3),
  which is always the last leaf of an RM(3,m) code; there candidate 0 always
  ranks ahead of candidate 4 (both have penalty 0 at rank 0, slot 0's metric
  is at most slot 2's, and ties go to the lower index), so only slot 0's
  message leaves. At RM(2,2) leaves it reaches the re-encoder's held nibble,
  which is never streamed, and RE data bits that the bit mask blocks.
- Survivor 105 keeps ``group_count[3]`` of ``rtl/rmdec_lanes.sv`` at 0. The
  level-3 word assembly never loads for r up to 3, so the counter only orders
  the groups of a repetition leaf at fused position 3 (32 or 64 points, in
  RM(3,9) and RM(3,10)), whose decision does not depend on group order.

A lockstep bench ran the original and each mutated RTL side by side on all
11 runs of ``design.json`` and compared every output at each clock edge: no
port differed, while internal signals did (the forced bit in 27,343 cycles
of ``codes``, the counter in 966). The same bench found thousands of port
differences on a neighbouring mutant of each (bit 0 instead of bit 7,
``group_count[2]`` instead of ``[3]``). Exact proofs of each mutated RTL
against the original with our equivalence checker ended inconclusive (105:
after 600 s, and after 1,500 s with about 40 invariant hints; 14: after
600 s), so both mutants stay listed misses. No frame that shows them was
found, and the design was not changed.

Extra DRC rules
---------------

The kit's extra rules were run once on this GDS, in the background, with the
kit's own DRC script (``run_drc.py``, one process, main and extra rules,
density left out). It was stopped unfinished after 2.5 hours at the end of the session, so
there is no result; the next record takes it up. Before it, a sign-off run
of the DRC check with ``extra_rules = true`` was started beside the record
run and stopped when the machine ran out of memory (it had taken the record
run down with it, which was then run again); one of its five parts had
finished, with 0 markers.
