Run 04: first routed layout on the designed floorplan
=====================================================

The full flow ran from synthesis to a merged GDS on the RTL of commit
7ae0752 with the layout scripts of commit 65a8309, 8 threads, in 6 minutes 21
seconds. It is the layout that the README's figures come from.

========================  ==============================  ===============================
Stage                     Setup WNS, slow (ns)            Hold WNS, fast (ns)
========================  ==============================  ===============================
placement                 +0.09                           -0.51 (before the clock tree)
clock tree and repair     +0.20                           +0.10
global route, before      +0.40                           -0.06
repair
global route, after       +0.40                           +0.10
repair
routed, extracted wires   +0.37                           +0.03
========================  ==============================  ===============================

- Synthesis: 118,633 cells, 17,782 registers. Floorplan: core 2928.0 x
  1950.5 um (5.71 mm\ :sup:`2`), starting utilization 62.4% with 364 spare
  sets (2.82% of the cell area, every row point within 90 um of a set).
- Global route: no overflow on real tracks ("152 gcell edges exceed the
  adjusted capacity by 161 tracks; all have free tracks"). The router reached
  all 348 signal pins of the turned S6 and S7 at global and detailed route
  (R13), so they stay turned.
- Detailed route: 0 violations, 0 antenna violations, 1,189,012 vias.
- The SRAM clock pins hang two stages above the leaves of their read-data
  flops and arrive 0.15 to 0.38 ns before them.
- The read-data flops are moved beside their SRAM pins before legalization;
  this took the placed setup slack from -0.18 ns (trial run) to +0.09 ns.

Still open after this run:

- Max slew at the slow corner on S0's ``A_DIN`` pins: up to 0.96 ns against the
  macro's 0.60 ns limit on 14 pins. The drivers sit where the missing rows
  under the west end of S0 leave them, about 165 um away.
- Hold at the fast corner has only 0.03 ns in hand on extracted wires.
- Neither the sign-off's DRC and LVS nor its timing was run on this layout at
  the time of writing.

The own check of the routed layout (``make check-final``) was seen to fail on
a copy of the router log with its last violation count set to 3.
