Run 09: shared tie cells
========================

Run 08's layout holds a tie cell for every tied pin: 18,813 functional ties
and the spare sets' 682, 19,495 in all. That is 12% of the placed instances
and 141,487 um\ :sup:`2`, or 5.7% of the cell area. Most of them hold
``RESET_B`` of a flop without a reset high, and the rest hold the SRAMs'
mask, delay and BIST inputs and a few flop data pins. Run 06 gave each pin
its own tie because the single tie net from synthesis had been buffered into
slow trees by timing-driven global placement. In this run a tie cell serves
up to six pins close to it. The layout was built by the flow of commit 54e4c97 with this
change, so its spare sets are still run 08's.

Sharing
-------

Global placement still starts with one tie per pin, so it never sees a large
tie net. Right after it, the global placement stage gathers the tied pins
into groups. Each group starts at the lowest free pin and takes its nearest
free neighbours within the reach. It keeps the tie of the member nearest its
centre, and the other ties are removed. A shared tie is held under
dont_touch, so the placement stage's step that gives each tied pin a tie of
its own leaves it whole. Three kinds of pin keep their own tie:

- SRAM pins. The placement repair takes a tie net into an SRAM pin with more
  than one load for too much wire and parts it again unless the net is held.
  In a trial with the SRAM pins shared and nothing held, it parted 356 of
  3,039 shared nets, exactly those with an SRAM pin.
- The read-data flops, which the placement stage moves to their SRAM pins
  and ties again there.
- The buffers on tied output ports (``scan_out``, ``hreadyout``, ``hresp``),
  because scan stitching removes those of ``scan_out`` together with their
  tie.

The spare sets are placed after this step and keep their own ties, which the
revision B mapping uses for the spares' tied inputs.

The stage reports its work:

.. code-block:: text

   global_place: 18829 tie cells, 16139 with a single shareable pin, now 2702;
     16133 pins on shared ties, 0 left alone, farthest 98.5 um

Limits
------

The tie pins carry no limits of their own, so at the slow corner the
Liberty defaults bind a tie net: 8 loads (``default_max_fanout``, each input
one fanout load) and 0.300 pF (``default_max_capacitance``). The other
figures below come from the same Liberty and from the RC script.

==================================  ==================================
Quantity                            Value
==================================  ==================================
Heaviest shared pin                 4.84 fF (``RESET_B``, sdfrbpq_2)
Heaviest tied SRAM pin              11.97 fF (``A_BIST_ADDR[6]``), not
                                    shared
Signal wire                         0.173 fF/um, Metal3 0.183 fF/um
Slew limit at the tied pins         2.507 ns (flops), 0.595 ns (SRAMs)
==================================  ==================================

We keep two of the 8 loads free on each shared tie, so that a metal-only ECO
can tie up to two more pins of the logic around it without a new cell. That
gives ``tie_fanout`` = 6. For the reach we take all 8 loads at the heaviest
shared pin, each on a Metal3 branch of its own from the tie, which is longer
than any tree the router builds:

   8 x (4.84 fF + 0.183 fF/um x D) <= 300 fF, so D <= 178 um.

``tie_reach`` is 100 um, which gives 185 fF. The margin is kept because the
placement stage still moves flops after the ties are shared (see Figures).
The reach hardly limits the grouping: the median pin lies 14 um from its
tie. Slew does not bind, because the timer sees only the wire behind a tie
cell, which has no timing arcs. At 100 um it comes to about 0.01 ns.

The sign-off's fanout check does not count tie nets (the spare sets' low tie
nets hold 19 loads each, while the check's worst pin has 8), so these limits
are kept by the flow itself.

Figures
-------

Run 08's figures are from its layout and its whole sign-off run. Those of
this run are from the final layout and a sign-off run of the timing group
alone (``--only timing``). The tie figures were measured with a timer script
on each run's extracted slow-corner parasitics, and the distances are
Manhattan, from the tie's output pin to the tied pin.

==================================  ================  ================
Figure                              Run 08            Run 09
==================================  ================  ================
Tie cells (of them spare)           19,495 (682)      6,058 (682)
Tie cell area                       141,487 um2       43,967 um2
Share of the cell area              5.73%             1.85%
Placed cells                        161,502           148,264
Cell area                           2,468,638 um2     2,372,268 um2
Utilization of the core             67.7%             66.0%
Setup slack, func, slow             +0.749 ns         +0.679 ns
Hold slack, func, fast              +0.063 ns         +0.040 ns
Setup slack, shift, slow            +2.575 ns         +2.593 ns
Most loads on a functional tie      1                 6
Worst functional tie net            21.1 fF           74.0 fF
Worst slew at a tied pin            0.005 ns          0.012 ns
Worst spare tie net                 92.0 fF           91.9 fF
Tied pin to tie, median, 95th       5.8 um, 45.7 um   13.9 um, 46.6 um
Tied pin to tie, farthest           72.2 um           155.8 um
==================================  ================  ================

Of the 6,058 ties, 2,696 are shared and carry 16,133 pins, and 2,680 hold a
single pin. Four pins end more than 100 um from their tie, at most 155.8 um
(``u_pruner.surv_parent[6]``), because the placement stage moved their flops
after global placement. The worst such net stays far below 300 fF. The
spare sets' share of the cell area rises from 2.50% to 2.61%, with the same
341 sets. The stages from the clock tree on took 20 minutes at 8 threads,
where the whole flow of run 06 took about 8, nearly all of the difference in
detailed routing.

What failed
-----------

``make check-floorplan`` passed (0 failed). ``make check-final`` failed on
one router violation, and the timing probe failed two groups:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 665 s
           fail slew/func/slow_1p08V_125C: 45 pins over; worst u_stage_mem.u_s1.dout[0]$_DFF_P_/SCE 3.53 ns (at most 2.507), ...
   FAIL  parasitics   0 of 3 items passed, 669 s
           fail slow_1p08V_125C: 1 of 145912 loaded nets have no or partial parasitics (unrouted or open?): net26114
   PASS  slack        39 of 39 items passed, 673 s
   PASS  exceptions   3 of 3 items passed, 1195 s
   PASS  constrained  19 of 19 items passed, 1196 s
   PASS  clocks       16 of 16 items passed, 1197 s
   PASS  sdc          23 of 23 items passed, 1197 s

No tie net is among the failing nets. Each fault comes from a weakness of
the flow that the changed placement brought out:

- Slew. Timing-driven global placement builds a ``scan_en`` leaf net
  (``net21736``) whose eight ``SCE`` loads include read-data flops of S0, S1
  and S6, which the placement stage moves to their SRAM pins later. The net
  is the same at placement in both runs. In run 08 a later repair split it,
  and here none did, so one buffer drives 2,896 um of wire. Of the 45 pins over, 44 lie on the ``scan_en`` tree, and the
  last, S7 ``A_DIN[63]``, misses by 4 ps (0.599 ns against 0.595).
- Router. One Metal2 spacing marker is left at S6's pin edge, between
  ``A_ADDR[2]`` and ``A_BIST_ADDR[3]`` (the latter on its own tie, as
  before). A further detailed routing call on the routed database, tried
  outside the flow, cleared it in one minute.
- Antennas. Two nets keep violations, ``llr_data[26]`` and S3
  ``A_ADDR[4]``. ``llr_data[26]`` is one of the port nets that the placement
  stage holds since run 06, so the antenna repair cannot change it.
- Parasitics. Extraction splits off the branch of ``net26114`` to
  ``_161997_/A2``, which ends in a 25 nm Metal2 jog. The router's own check
  finds no open on the net.

Not checked
-----------

The whole sign-off run, our equivalence proofs and the scan shift test were
not run on this layout. Neither were DRC, LVS, power and gate simulation.

What followed
-------------

The tie sharing is kept (commit 09d6c47), and the three faults that the new
placement brought out are fixed in the flow (commit aaddc2b), so that they do
not hang on the placement of one run:

- The placement stage repairs the ``scan_en`` and ``test_mode`` trees once
  more with their case analysis lifted, after the capture flops have moved.
- The route stage lifts the port nets' hold while it repairs antennas, since
  a diode does not undo what the hold protects.
- The route stage calls the router up to twice more while its report lists
  a violation.

The extraction split of ``net26114`` was not understood. Run 10, built with
these fixes and revision B's spare mix, is the next layout; its sign-off
shows whether any of these faults remain.
