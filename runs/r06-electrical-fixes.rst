Run 06: tie cells, port buffers and rows in front of the column pin edges
==========================================================================

Run 05's electrical misses had three causes, and each was fixed in the flow
before this run. The RTL is unchanged (commit 7ae0752). The probe below ran
on the layout of commit 3d1f0cf, and the flow figures and the stopped whole
run on that of commit a9d9eac (port nets held).

- Synthesis drives every tied pin from a single tie cell. Timing-driven
  global placement then buffered that net into trees of buffers and
  inverters, whose slew at the read-data flops' ``RESET_B`` reached 3.08 ns
  against 2.51 ns. Each tied pin now gets a tie cell of its own before global
  placement (17,295 high and 1,518 low, plus the spares' own).
- Where an end column's 60 um gap faced a pin edge (S3 under S6, S0 over FB1,
  S5 under RE0, S2 over S7), the two 40 um halos met and the read-data flops
  of that edge were placed up to 165 um from their pins (111 fF at S0
  ``A_DOUT[4]`` against 64). The column gaps are now 100 um, which keeps four
  rows between the halos, and those four gaps carry no blockage.
- 101 ports met logic with no buffer. The placement stage runs
  ``buffer_ports`` on inputs and outputs and then holds the nets between the
  ports and their buffers, because the repair after the clock tree had taken
  the buffer off ``rst_n``.

The clock-tree stage first stopped on the new tie cells, which carry the
names of their read-data flops, so it now picks those flops by their clock
pin.

Flow figures
------------

The full flow took about 8 minutes at 8 threads. The floorplan, spare and
placement figures below are unchanged in runs 07 and 08, whose later commits
touch only the port nets' supply filter and the routing. Timing is the flow's own,
from extracted wires at the end.

========================  ======================  ======================
Stage                     Setup WNS, slow (ns)    Hold WNS, fast (ns)
========================  ======================  ======================
placement                 +0.55                   -0.47 (no tree yet)
clock tree and repair     +0.70                   +0.10
global route, before      +0.66                   -0.10
repair
global route, after       +0.66                   +0.10
repair
routed, extracted wires   +0.72                   +0.05
========================  ======================  ======================

- Floorplan: core 2928.0 x 1950.5 um, unchanged. Starting utilization 62.3%
  with 341 spare sets (57,540 um\ :sup:`2`, 2.50% of the placed logic), the
  farthest row point 96.2 um from a set.
- Clock tree: ``clk`` 18,005 sinks, latency 2.14 to 2.26 ns, skew 122 ps at
  the tree; ``hclk`` 118 sinks, skew 9 ps. The SRAM clock pins lead their
  earliest read-data flops by 0.19 to 0.37 ns.
- Routing: no overflow on real tracks, 0 router violations, 0 antenna
  violations. The router reached all 348 signal pins of S6 and S7 at global
  and detailed route.
- Instances: 161,504 without fill, of which 19,495 are tie cells and 12 are
  SRAMs; 135,583 fill cells.

Probe on this layout
--------------------

A sign-off run of only the timing and structure checks (``--only
slack,electrical,structure,exceptions,clocks``) on the layout before the port
nets were held gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 89 s
   FAIL  electrical   18 of 19 items passed, 580 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        39 of 39 items passed, 582 s
   PASS  exceptions   3 of 3 items passed, 1067 s
   PASS  clocks       16 of 16 items passed, 1067 s
   figures: period_ns=8 setup_slack_ns=0.68514 hold_slack_ns=0.061305

Whole run, stopped
------------------

The whole sign-off run on the layout with the port nets held was stopped
after 14 minutes, once its grid check had failed:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 300 s
           fail pins: 271162 supply pins are on no net of their kind: FILLER_100_1000/VDD, ...
   PASS  electrical   19 of 19 items passed, 807 s
   PASS  slack        39 of 39 items passed, 828 s

The loop that held the port nets had also marked ``VDD`` and ``VSS``
dont_touch, so the routing stage's ``global_connect`` skipped the fill cells
(ODB-0379 in its log). The loop now holds signal nets only, and the layout
was rebuilt from placement. Up to that point lock, design, bench, size,
coverage, placement, structure, antenna, crossings, mutants, equiv, macros,
parasitics, electrical, slack and corners had passed. Gate simulation, rtl,
routing, power, IR drop, DRC and LVS had not finished and were not judged on
this layout. The rebuilt layout is identical up to the fill's supply
connections (the final DEFs of two builds at 8 threads compare equal), and
run 07 judges it in full.
