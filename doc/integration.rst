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
to 0.24 ns worse at the slow corner, most on outputs, where the model cannot
remove the clock-path pessimism between the launching register and the
reference register. The models' clock-to-output arcs carry no OCV derate:
the chip's timing must apply the cell derates to the block too, or its
outputs read up to 0.1 ns optimistic. The SPEF of the slow and fast corners
is the typical extraction scaled by the kit's maximum and minimum RC ratios,
so its figures differ a little from the sign-off's own extraction.

Clock insertion
---------------

From ``make clock-tree``, functional mode, with each mode SDC's buf_4 driver
on the clock ports (it adds about 0.15 ns at the slow corner):

================  =====================  ==================  ===================
Corner            ``clk`` flops, mean    ``clk`` SRAMs,      ``hclk`` flops,
                  (min to max)           mean                mean (skew)
================  =====================  ==================  ===================
slow_1p08V_125C   2.048 (1.949 to 2.172)  1.700              0.446 (0.021)
typ_1p20V_25C     1.270 (1.199 to 1.337)  1.048              0.278 (0.013)
fast_1p32V_m40C   0.811 (0.757 to 0.846)  0.665              0.184 (0.008)
================  =====================  ==================  ===================

The SRAM clock pins are clocked earlier than the flops by design, so that the
read data reaches its capture flops in time. Shift mode gives the same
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
the pins assumed: 6.9 mV (0.57%) on VDD by S7 and 5.5 mV (0.46%) on VSS, for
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
(to the picosecond at each corner), supply pins and IR figures are revision
A's. At the slow corner the ``llr_ready`` output keeps 0.87 ns of its budget
in the sign-off (1.11 ns in revision A), since the ready flop now
also feeds the flop that holds ready of the cycle before. Revision B leaves
3,440 spare cells for later changes, listed by cell and by region in
``scripts/spares_revb.txt``.
