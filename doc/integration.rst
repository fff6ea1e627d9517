Integration notes
=================

Pileus-RMDEC is delivered as one hardened block, ``rmdec``, with its GDS, LEF,
Liberty at the three corners, the final netlist, SPEF and the SDC of each
mode. These notes are for the chip team that places it. The figures are those
of run 10, the revision A base (rebuilt unchanged and signed off again in run
12), unless a revision B figure is named.

Placement and pins
------------------

- The LLR port (``llr_valid``, ``llr_data``, ``llr_ready``) is on the west
  edge, the message port on the east edge, AHB-Lite with ``hclk``,
  ``hresetn`` and ``irq`` on the north edge, and ``clk``, ``rst_n`` and the
  test ports on the south edge.
- Signals use Metal1 to Metal5. The supply pins are the TopMetal2 stripes of
  VDD and VSS. Nothing of the chip should route over the block below
  TopMetal1.

Timing at the boundary
----------------------

The block's constraints assume each interface's budget below, counted from
the mean clock arrival at the block's registers.

==================  =====  ======================  =============================
Interface           Clock  Outside delay           Note
==================  =====  ======================  =============================
LLR port            clk    5.2 ns in, 5.2 ns out   the demapper drives late and
                                                   samples ready early
Message port        clk    3.6 ns in, 3.6 ns out
AHB-Lite, irq       hclk   5.0 ns in, 5.0 ns out   ``hresetn`` included
==================  =====  ======================  =============================

Every port is timed with an sg13g2_buf_4 driver and a 20 fF load. ``clk`` and
``hclk`` are asynchronous to each other, and the block synchronizes every
signal that crosses between them.

Resets
------

``rst_n`` may be asserted at any time and released asynchronously; the block
synchronizes its release. ``hresetn`` must be released in step with ``hclk``,
as AHB-Lite requires. Each reset has a minimum low time, given in the
interface specification, section Resets.

Test
----

In scan test, ``test_mode`` is 1 throughout and ``scan_en`` selects shift.
There are 16 chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk`` and chain 15 on ``hclk``. Both clocks shift at 40 ns.

Views
-----

``make views`` writes revision A's views under ``build/rmdec/views``;
``make spef``, ``make timing-reports`` and ``make ir-reports`` write the
parasitics and the timing and IR reports beside them (``build/rmdec/reports``),
and the GDS is ``build/rmdec/final/final.gds``. ``make revb-views`` and
``make revb-reports`` write the same for revision B under ``build/revb/views``
and ``build/revb/reports``, from the ECO stage's database, and its GDS is
``build/revb/layout/revb.gds``.

==================================  =============================================
View                                File
==================================  =============================================
Abstract                            ``lef/rmdec.lef`` (2948.16 x 1973.16 um)
Timing models                       ``lib/rmdec_<corner>.lib`` at
                                    slow_1p08V_125C, typ_1p20V_25C and
                                    fast_1p32V_m40C
Netlist                             ``verilog/rmdec.v``, with supply pins
                                    ``verilog/rmdec_pg.v``
Parasitics                          ``spef/<corner>.spef``
Constraints                         ``sdc/rmdec_func.sdc``, ``sdc/rmdec_shift.sdc``
Timing reports                      ``reports/<mode>_<corner>.rpt``
IR reports                          ``reports/ir.txt``, ``reports/ir_<rail>.csv``
==================================  =============================================

The models were written one corner per session, from the functional SDC
without its driving cells, and read back in a top of one instance with the
port budgets below (``make views-readback``). At every port held by a clock
the model reads at most 5 ps better than the block's own flat timing and up
to 0.11 ns worse at the slow corner, most on outputs, where the model cannot
remove the clock-path pessimism between the launching register and the
reference register. The models' clock-to-output arcs carry no OCV derate:
the chip's timing must apply the cell derates to the block too, or its
outputs read up to 0.1 ns optimistic.

The views, the SPEF and our reports use the cell models that the sign-off
times with (the flow platform's copies, revision 0.1.3). The kit's own
revision 0.1.4 is slower: with it the block keeps 0.570 ns of setup slack at
the slow corner and 0.053 ns of hold slack at the fast corner
(``make timing-reports CELL_LIBRARY=kit REPORTS=...``), so a chip timed with
the kit's newer models should take its block views built the same way. The
typical SPEF is the open extractor's on the final DEF, the same file as the
sign-off's own extraction. The slow and fast files are the typical one with
the capacitance scaled by 1.11 and 0.89 and the resistance by 1.17 and 0.83,
the medians of the kit's maximum and minimum rule sets against their nominal
set, where the sign-off scales the capacitance alone (1.12 and 0.88).

On release 1.0's layout our timer agrees with the sign-off within 6 ps on
the 20 worst functional setup endpoints of either timer at the slow corner
and within 14 ps on the 20 worst hold endpoints at the fast corner
(``make timing-correlation``, run 13). Output ports whose delay is given
against a reference pin are the exception: our timer reads them up to 67 ps
(hold, message outputs) and 154 ps (setup, ``llr_ready`` in revision B) more
pessimistic than the sign-off, because it takes another clock arrival of the
reference pin. The models carry no port budget and are not affected.

Clock tree
----------

From ``make clock-tree``, functional mode, with each mode SDC's buf_4 driver
on the clock ports (it adds about 0.15 ns at the slow corner). Insertion
delay in ns:

================  =====================  ==================  ===================
Corner            ``clk`` flops, mean    ``clk`` SRAMs,      ``hclk`` flops,
                  (min to max)           mean                mean (skew)
================  =====================  ==================  ===================
slow_1p08V_125C   2.132 (2.053 to 2.246)  1.790              0.457 (0.025)
typ_1p20V_25C     1.344 (1.289 to 1.404)  1.126              0.288 (0.017)
fast_1p32V_m40C   0.870 (0.829 to 0.906)  0.727              0.193 (0.013)
================  =====================  ==================  ===================

The SRAM clock pins are clocked earlier than the flops by design, so that the
read data reaches its capture flops in time. The sign-off's mean clock
arrival of ``clk`` is 2.112, 1.343 and 0.896 ns at the three corners: the
difference at the slow and fast corners comes from the SPEF's resistance
factors above.

Clock slew, the late rising transition in ps, worst and mean, at the clock
pins of each group (the falling edge is faster everywhere):

================  ==============  ==============  ==============  ==============  ==============
Corner            ``clk`` flops   clock gates     SRAMs           whole ``clk``   ``hclk`` flops
                  (18,005)        (117)           (12)            network         (118)
================  ==============  ==============  ==============  ==============  ==============
slow_1p08V_125C   115.1 / 70.5    148.4 / 81.6    201.5 / 150.9   201.5 / 69.9    43.6 / 41.6
typ_1p20V_25C     73.9 / 45.7     102.7 / 53.9    129.0 / 97.2    129.0 / 45.0    28.2 / 26.8
fast_1p32V_m40C   48.2 / 30.3     72.9 / 36.7     84.1 / 64.2     91.0 / 29.8     19.1 / 18.2
================  ==============  ==============  ==============  ==============  ==============

The sign-off's clock check gives 73.9 ps at the typical corner
(``clock_slew_ps``, run 12) against its limit of 150 ps, the same as our
worst flop clock pin. The worst flop is ``u_reencoder.hold_u[137]`` on a
buf_2 leaf behind a clock gate, at (2444.6, 589.7) um. The SRAMs' clock pins
are the slowest sinks, with S0 the worst at the die's west edge, driven by a
buf_8 of the tree's seventh level. Each table also names the worst pin of
every group with its net, driver and place. Shift mode gives the same
figures.

Supplies
--------

The supply pins are the 26 TopMetal2 stripes of each of VDD and VSS. The
sign-off takes the static drop with ideal supplies at those pins, on the
bench workload at 125 MHz (62.6 mW): the worst drop is 0.66 mV (0.055%) on
VDD, at S7, and 0.62 mV (0.051%) on VSS, in both revisions (run 12). The block
therefore uses about 0.06 of the 3% of each rail, and the chip's grid has the
rest of the 3%, since the drops of the two levels add. ``make ir-reports``
repeats the analysis at a stated activity of 0.1 on every net (198 mW, about
three times the workload's power) and lists the worst place of each rail and
the pins assumed: 6.9 mV (0.57%) on VDD by S7 and 5.5 mV (0.45%) on VSS, for
both revisions. The block carries no metal fill, and the density rules were
not run on it: the chip's fill must cover it.

Revision B
----------

Revision B is revision A's layout with 77 spare cells rewired by a metal-only
ECO; both are signed off (run 12). Its views and reports are built by
``make revb-views`` and ``make revb-reports`` under ``build/revb``. Its
differences at the ports are in the interface specification (Revision B): the
LLR source must act on ``llr_ready`` of the cycle before, ready falls with
fewer than 4 free skid entries, and STATUS bit 4 is TIE (write one to clear).
The TIE change awaits the customer's approval; revision B with the LLR change
alone is built by the same flow (``eco/README.rst``). Its base layers equal
revision A's (``make xor``), so the same masks below Metal1 serve both, and
only the metal and via masks differ. Its port budgets, clock insertion delays
and slews (within 0.5 ps at each corner), supply pins and IR figures are revision
A's. At the slow corner the ``llr_ready`` output keeps 0.87 ns of its budget
in the sign-off (1.11 ns in revision A), since the ready flop now
also feeds the flop that holds ready of the cycle before. Revision B leaves
3,440 spare cells for later changes, listed by cell and by region in
``scripts/spares_revb.txt``.
