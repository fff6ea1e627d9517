Run 07: whole sign-off on run 06's layout, one DRC marker
==========================================================

The whole sign-off run (``signoff run signoff/rmdec.toml --record``) judged
the layout that the flow of commit fa9eb96 builds (run 06's flow with the
fill cells tied to the supplies), with an empty pending list. It took 49
minutes. Every check passed except DRC:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 681 s
   PASS  slack        39 of 39 items passed, 751 s
   PASS  gatesim      22 of 22 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1906 s
   PASS  lvs          11 of 11 items passed, 2791 s
   FAIL  drc          3 of 4 items passed, 2934 s
           fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is
           wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (2528.69, 667.13)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF FAIL rmdec (not signed off): 28 passed; failed: drc

The marker lies at the lower left corner of RE1. Net ``_076311_`` ran on
Metal1 along the SRAM's lower edge for 11.7 um, 0.18 um from the SRAM's
Metal1 obstruction, which covers the whole macro and so counts as a wide
line. The router holds Metal1 to 0.18 um there, the kit's plain Metal1
spacing, while M1.e asks 0.22 um beside a line wider than 0.15 um.

Fix
---

A scripted ECO stage now runs on the routed database (``flow/eco.tcl``). It
lists the nets whose Metal1 wire or via metal lies within 0.3 um of an SRAM,
destroys their wires, and routes them again with Metal1 keep-out bands
around every SRAM, then repairs antennas. On this layout it found and
rerouted ``_076311_`` alone, with 0 router and 0 antenna violations, and the
final stage reads its database. Run 08 judges the result.

Figures
-------

All other figures of this run hold for run 08's layout up to that one net.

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
Coverage, lines and branches        99.4%, 97.9%
Mutants, all and control            96.7%, 95.0%
Placed cells, cell area             161,502, 2.469 mm\ :sup:`2`
Utilization of the core             67.7%
==================================  ==================================
