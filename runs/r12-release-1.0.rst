Run 12: release 1.0, both revisions signed off
===============================================

Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
6693df7. It rebuilt revision A from the RTL to GDS (the same final DEF as run
10, byte for byte, so the revision A base is unchanged), applied the revision B
patches, synthesized revision B, ran the ECO stage on revision A's final
database, and then ran the sign-off command on both configurations and our own
checks of both. It took about two hours (sign-off: 48 minutes for revision A,
54 for revision B). Both verdicts are SIGNOFF PASS; the record wrote both
configurations' figures into ``runs/signoff.csv``. The commits after 6693df7
change no input of either layout: they add the netlist reset check, the IR
reports, documents and records.

The ECO stage of this run is the first with run 11's faults fixed (commit
153fbbf): the status-write decode reads ``write_reg_q``, which synthesis keeps
as its complement, through ``qbar:``; spare flops join reset leaves with a load
free under the fanout limit; ``hwdata[4]`` gets two spare inverters as its
input buffer, and a port net's antenna diode no longer hides its buffer. It
used 77 spares (8 for the LLR port, 69 for TIE, 3 of them flops), rerouted 204
nets (the sign-off's count) with 0 router and 0 antenna violations, and left
3,440 spares (``scripts/spares_revb.txt``).

Revision A
----------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 36 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  grid         7 of 7 items passed, 219 s
   PASS  antenna      1 of 1 items passed, 250 s
   PASS  crossings    10 of 10 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  macros       11 of 11 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 634 s
   PASS  electrical   19 of 19 items passed, 637 s
   PASS  slack        39 of 39 items passed, 663 s
   PASS  corners      12 of 12 items passed, 680 s
   PASS  gatesim      22 of 22 items passed, 1185 s
   PASS  exceptions   3 of 3 items passed, 1326 s
   PASS  constrained  19 of 19 items passed, 1366 s
   PASS  clocks       16 of 16 items passed, 1417 s
   PASS  sdc          23 of 23 items passed, 1437 s
   PASS  power        4 of 4 items passed, 1735 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  routing      5 of 5 items passed, 2442 s
   PASS  rtl          7 of 7 items passed, 2474 s
   PASS  lvs          11 of 11 items passed, 2765 s
   PASS  drc          3 of 3 items passed, 2881 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=2749 synth_cells=1.1862e+05 die_area_um2=5.8172e+06 core_area_um2=5.711e+06 
     cell_area_um2=2.3783e+06 wire_length_um=9.0337e+06 power_mw=62.628 period_ns=8 setup_slack_ns=0.81277 
     hold_slack_ns=0.074262 timed_endpoints=75774 exceptions=17 excepted_endpoints=2220 max_delays_ns=8
   SIGNOFF PASS rmdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B
----------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  placement    3 of 3 items passed, 213 s
   PASS  grid         7 of 7 items passed, 356 s
   PASS  structure    7 of 7 items passed, 399 s
   PASS  antenna      1 of 1 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 577 s
   PASS  crossings    11 of 11 items passed, 592 s
   PASS  macros       11 of 11 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 700 s
   PASS  parasitics   3 of 3 items passed, 755 s
   PASS  electrical   19 of 19 items passed, 757 s
   PASS  slack        39 of 39 items passed, 773 s
   PASS  corners      12 of 12 items passed, 780 s
   PASS  equiv        6 of 6 items passed, 1254 s
   PASS  exceptions   3 of 3 items passed, 1256 s
   PASS  constrained  19 of 19 items passed, 1259 s
   PASS  clocks       16 of 16 items passed, 1260 s
   PASS  sdc          23 of 23 items passed, 1261 s
   PASS  frozen       6 of 6 items passed, 1388 s
   PASS  gatesim      24 of 24 items passed, 1466 s
   PASS  power        4 of 4 items passed, 1725 s
   PASS  ir           2 of 2 items passed, 2273 s
   PASS  routing      5 of 5 items passed, 2748 s
   PASS  rtl          7 of 7 items passed, 2830 s
   PASS  lvs          11 of 11 items passed, 3139 s
   PASS  drc          3 of 3 items passed, 3264 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=2749 synth_cells=1.192e+05 die_area_um2=5.8172e+06 core_area_um2=5.711e+06 
     cell_area_um2=2.3783e+06 wire_length_um=9.0437e+06 power_mw=62.631 period_ns=8 setup_slack_ns=0.81273 
     hold_slack_ns=0.074262 timed_endpoints=75784 exceptions=17 excepted_endpoints=2226 max_delays_ns=8
   SIGNOFF PASS rmdec_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's figures differ from revision A's only by the change: 577 more
synthesized cells in its own synthesis (119,198), about 10,000 um more wire, 10 more
timed endpoints, 0.003 mW more power, and setup 0.04 ps less. Its worst
paths are revision A's (the SRAM read of S6 at setup, a spare flop's scan path
at hold); the LLR ready output, whose flop now also feeds the ready-of-the-
cycle-before flop, keeps 0.869 ns of its output budget (1.112 ns in revision
A). The frozen check compared revision B with revision A's final DEF of the
same clone: no cell added, removed, moved or resized, and ports, pins, their
order, base layers and outline unchanged.

Our own checks
--------------

All passed in this run, from ``make signoff``:

- revision A: the four-state reset check of the RTL, the routed-layout check,
  the scan shift through all 16 chains (18,123 flops) and its test, the
  floorplan check and its test, and the two exact equivalence proofs of the
  final netlist (layout and RTL, EQUIVALENT);
- revision B: the four-state reset check of the patched RTL, the scan shift of
  its netlist through all 16 chains, the two equivalence proofs (the ECO
  netlist against revision B's synthesis from the reset with registers free,
  and that synthesis against the patched RTL: both EQUIVALENT, with
  certificates accepted), the base-layer XOR against revision A (every
  compared layer the same; 139 layers compared, 27 skipped as metal or
  via) and its test (9 passed, 0 failed).

The netlist form of the four-state reset check (``make xcheck-netlist``,
``make revb-xcheck``, and its test) was added after this run's commit, in
commit 6504033. It passed on both routed netlists of the same layouts, and
again in the CI dry runs of commits 6504033 and ee394c9 (below), which rebuilt
both layouts and ran it with revision B's scan shift. ``make sim`` (Verilator
and four-state, all 11 runs) passed with the files of commit 7961f7c.

Reports of revision B
---------------------

``make revb-reports`` and ``make revb-views`` on the same layouts, with the
files of commit fd6afa0 (the database selection of the timing and clock-tree
scripts was committed there, after the runs). Timing from our own extraction, one session a mode
and corner (ns):

.. code-block:: text

   func slow_1p08V_125C setup wns 0.559   hold wns 0.233
   func typ_1p20V_25C   setup wns 1.465   hold wns 0.116
   func fast_1p32V_m40C setup wns 1.863   hold wns 0.054
   shift slow_1p08V_125C setup wns 1.855  hold wns 0.233
   shift fast_1p32V_m40C setup wns 5.686  hold wns 0.054
   func slow setup by class: sram_read 0.773, llr_ready 0.659, llr_capture 0.832, ahb_in 1.852

The new paths through the spares after detailed routing (the ECO stage's own
report, global-route parasitics): setup at least 1.835 ns at slow (the STATUS
read decode, from the AHB address inputs), hold at least 0.179 ns at fast
(``tie_q``'s flop).

IR from ``make revb-reports`` (typical corner, activity 0.1 on every net,
198.3 mW, about three times the sign-off's workload power; the sign-off's own
figures are in its verdict above):

.. code-block:: text

   rail  supply_pins  pin_layers  worst_drop_mv  worst_drop_pct  worst place
   VDD   26           TopMetal2   6.872          0.573           2770.6, 1278.2  u_stage_mem.u_s7.u_macro
   VSS   26           TopMetal2   5.509          0.459           2705.6, 1455.2  by u_stage_mem.u_s7

Revision A's report (``make ir-reports`` on the same layout, files of
commit 6504033) gives the same figures to the microvolt. The sign-off's IR check gave 0.66 mV (0.055%) on
VDD at S7 and 0.616 mV on VSS for both revisions. The clock-tree tables of revision B equal revision A's
to the picosecond (``make revb-views``: clk flops 2.048 ns mean at slow, hclk
0.447 ns).

Revision B's Liberty models, written one corner a session and read back
with its LEF in a one-instance top (``make revb-views``), pass the read-back
check at every corner: at every port held by a clock, the model minus the
block's own flat timing stays within the check's limits (+0.005 ns and
-0.240, -0.156, -0.109 ns at slow, typ and fast). The widest gap is on the
scan outputs' hold (-0.114 ns at typ); the LLR ready output reads 0.071 ns
worse in the model at slow.

Release runs
------------

In the same clone after the record, ``signoff run signoff/rmdec_revb.toml
--release`` (58 minutes) and then ``signoff run signoff/rmdec.toml --release``
(48 minutes) compared the figures with the record and applied the release
bars:

.. code-block:: text

   SIGNOFF PASS rmdec_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rmdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

In both, ``record`` passed (16 of 16 figures as recorded) and ``lock``
compared the locked limits (PASS). The drc check notes that the kit's extra
rules are not run at a release of over 10,000 cells.

The kit's extra-rule deck (its maximal deck) was run alone with KLayout in
deep mode with 6 threads on this run's revision A GDS, beside the release
runs. It had reported no rule after 2 hours 28 minutes (6.7 GB) and was
stopped, so these rules have no result on this layout (open).

Continuous integration
----------------------

A dry run of ``.ci/run`` (``make check``) in a clean clone of commit 6504033
with an empty HOME passed in 2,345 s (39 minutes), revision B's coverage,
mutants, ECO stage, equivalence, netlist reset checks, scan shift, XOR and its
test included. A second dry run at commit ee394c9, after the last changes to
the Makefile's neighbours (tools.mk, the report scripts), passed in 1,889 s.
