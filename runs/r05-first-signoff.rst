Run 05: first whole sign-off run
================================

The sign-off command ran in full (``signoff run signoff/rmdec.toml -j 8``) on
run 04's layout, from commit cc498d6 with the pending list of that commit.
Every check finished. DRC was the last, after 9,588 s (the main rules took
about 40 minutes and the extra rules, which run on one core, the rest), and
its 862 rules left no marker. The DRC result was read from the report file
afterwards, so no verdict line was kept. A "FAIL" on a check whose only
failing item is ``pending/*`` means that the check passed and its pending
row was stale; the rows were removed afterwards.

Verdict lines, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  bench        15 of 15 items passed, 58 s
   FAIL  coverage     3 of 4 items passed, 73 s
   FAIL  placement    3 of 4 items passed, 135 s
   OPEN  structure    6 of 7 items passed, 185 s
   FAIL  grid         7 of 8 items passed, 299 s
   FAIL  antenna      1 of 2 items passed, 381 s
   FAIL  crossings    10 of 11 items passed, 488 s
   FAIL  equiv        6 of 7 items passed, 553 s
   FAIL  macros       11 of 12 items passed, 780 s
   OPEN  electrical   6 of 19 items passed, 1055 s
   FAIL  parasitics   3 of 4 items passed, 1058 s
   OPEN  slack        41 of 42 items passed, 1070 s
   FAIL  corners      12 of 13 items passed, 1070 s
   FAIL  exceptions   2 of 3 items passed, 1788 s
   FAIL  clocks       16 of 17 items passed, 1790 s
   PASS  constrained  19 of 19 items passed, 1790 s
   PASS  sdc          23 of 23 items passed, 1791 s
   FAIL  power        4 of 5 items passed, 2062 s
   FAIL  gatesim      22 of 23 items passed, 2113 s
   FAIL  ir           2 of 3 items passed, 2628 s
   FAIL  routing      5 of 6 items passed, 2914 s
   PASS  mutants      2 of 2 items passed, 3005 s
   FAIL  rtl          7 of 8 items passed, 3030 s
   FAIL  lvs          11 of 12 items passed, 3083 s
   FAIL  drc          3 of 4 items passed, 9588 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

The real misses:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 278 pins over; worst u_stage_mem.u_s3.dout[50]$_DFF_P_/RESET_B 3.075 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stage_mem.u_s0.u_macro/A_DOUT[4] 111.1 fF (at most 64)
   fail recovery/shift/slow_1p08V_125C: -0.22169 ns (at least 0), hresetn to u_cdc.metric_hold[6]$_DFFE_PP0P_/RESET_B
   fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input"
   fail reasons: 2 of 16 exceptions have no reason (set_max_delay at constraints/rmdec_shift.sdc:63 and :74)
   fail port_buffers: 101 ports meet logic with no buffer or pad between: haddr[10], haddr[11], haddr[2], haddr[3], haddr[4] and 96 more

Setup and hold in mode ``func`` passed at every corner (41 of 42 slack items;
the one miss is the shift-mode recovery above). Mutants passed, with two
survivors that no port can show. LVS, DRC, IR drop, power and gate simulation
passed. The electrical check also found 101 ports with no buffer of their own
(``port_buffers``), which the first record of this run missed.

Fixes made since, not yet judged by a whole run: an allow entry for the 27
unused AHB inputs (commit 81e0540), reworded shift
exceptions and ``hresetn`` held at 1 in shift, and a tie cell beside each tied
pin (commit 71425aa). The early run on a layout with these changes passed the
exceptions check. The slew misses at the read-data flops' RESET_B are expected
to need more than the tie change, which added only 8 tie cells.
