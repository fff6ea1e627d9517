Integration notes
=================

Pileus-RMDEC is delivered as one hardened block, ``rmdec``, with its GDS, LEF,
Liberty at the three corners, the final netlist, SPEF and the SDC of each
mode. These notes are for the chip team that places it. The figures are those
of release 1.2's revision A, the layout of run 18 signed off at both grades in
run 19, unless a revision B figure is named or a figure names another run.
Earlier releases (1.0 of run 12, 1.1 of run 15, 1.1.1 of run 17) differ in
the figures below, not in the ports, pins, outline or supplies. Run 20's
layout, on main since a6699a7, keeps the ports, pins, outline and supplies;
its views and reports have not been built, and its sign-off figures are in
the README.

Placement and pins
------------------

- The LLR port (``llr_valid``, ``llr_data``, ``llr_ready``) is on the west
  edge, the message port on the east edge, AHB-Lite with ``hclk``,
  ``hresetn`` and ``irq`` on the north edge, and ``clk``, ``rst_n`` and the
  test ports on the south edge.
- Signals use Metal1 to Metal5. The supply pins are the TopMetal2 stripes of
  VDD and VSS. Nothing of the chip should route over the block below
  TopMetal1.

Fill
----

The block is delivered filled and was signed off on its filled GDS. The fill
stage runs after the last routing of each revision:

- Metal fill on Metal1 to TopMetal2, squares and bars of 1 to 5 um (5 by 10 um
  on the TopMetal layers) at the kit's fill spacing, is part of the layout
  database, so the DEF carries it as ``FILLS``. The router's extraction in the
  final stage sees it. The open extractor, which makes the sign-off's SPEF and
  ours, leaves it out (see Timing). In the GDS it is on each layer's fill
  purpose (datatype 22).
- Activ fill, squares of 4 um, is in the GDS only, in the top cell, where no
  cell lies. GatPoly needs no fill (18.1% drawn, at least 15% asked).
- No fill lies over an SRAM, within 5 um of a signal pin on Metal1 to Metal5,
  or within 5 um of a TopMetal1 or TopMetal2 stripe. Metal fill keeps 1 um beside
  the long wires of every net into an SRAM, and stays off the wires' footprint
  on the layers above and below for the nets whose slew was already high, since
  those pins allow 0.595 ns at the slow corner.
- Revision B takes revision A's Activ fill unchanged, so its base layers equal
  revision A's, and fills its own metal after its rerouting.

The chip's fill must add nothing inside the block's outline, on any layer. The
block keeps its metal fill 0.6 um inside the outline (1.5 um on the TopMetal
layers) and its Activ fill 1 um inside, so the chip's fill may come up to the
outline on Metal1 to Metal5 and Activ and must keep 1.5 um from it on the
TopMetal layers. The densities of the block alone, drawn and fill together:

=========  ==============  ==============  ==================  ==================
Layer      Drawn, whole    With fill,      With fill, lowest   Kit's limits,
           die             whole die       and highest window  die and window
=========  ==============  ==============  ==================  ==================
Activ      32.3%           39.6%           38.0 to 41.1%       35-55%, 25-65%
GatPoly    18.1%           18.1%, no fill  16.6 to 21.5%       at least 15%
Metal1     29.8%           44.3%           40.9 to 46.1%       35-60%, 25-75%
Metal2     16.4%           35.9%           27.7 to 37.7%       35-60%, 25-75%
Metal3     19.9%           37.8%           28.8 to 41.0%       35-60%, 25-75%
Metal4     20.1%           41.8%           29.8 to 46.0%       35-60%, 25-75%
Metal5     11.4%           39.9%           32.1 to 46.5%       35-60%, 25-75%
TopMetal1  7.8%            30.1%           25.0 to 38.5%       25-70%, die only
TopMetal2  10.5%           32.6%           27.2 to 41.4%       25-70%, die only
=========  ==============  ==============  ==================  ==================

The windows are 800 um squares at a 400 um step, as the kit's deck takes
them (``scripts/density_report.py``, revision A of release 1.2, run 19). Metal2 has the
least room: its fill fills every gap between the logic's pin stubs that the
fill spacing leaves, and the chip must not count on more.

Timing at the boundary
----------------------

The block is sold at two grades from one layout: ``clk`` at 8.0 ns (125 MHz)
or 6.666 ns (150 MHz). Its constraints assume each interface's budget below,
counted from the mean clock arrival at the block's registers.

==================  =====  ======================  ======================  ===========================
Interface           Clock  125 MHz grade           150 MHz grade           Note
==================  =====  ======================  ======================  ===========================
LLR port            clk    5.2 ns in, 5.2 ns out   4.333 ns in and out     the demapper drives late
                                                                           and samples ready early
Message port        clk    3.6 ns in, 3.6 ns out   3.0 ns in and out
AHB-Lite, irq       hclk   5.0 ns in, 5.0 ns out   5.0 ns in and out       ``hresetn`` included
Crossings, rst_n    -      8.0 ns bound            6.666 ns bound          inside the block
==================  =====  ======================  ======================  ===========================

The 150 MHz grade's port budgets keep each port's share of the period at
125 MHz (65% outside on the LLR port, 45% on the message port), not its
delay in ns. A neighbour that keeps its 125 MHz delays (5.2 ns on the LLR
port, 3.6 ns on the message port) does not fit the 150 MHz grade, and one
built for 150 MHz fits both. The fabric clock and the AHB budgets are the
same in both grades. The views hold the functional SDC of each grade
(``rmdec_func.sdc``, ``rmdec_func_150.sdc``) and one shift SDC for both.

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
``clk`` and chain 15 on ``hclk``. Both clocks shift at 40 ns. While the chains
shift, ``rst_n`` and ``hresetn`` are held at 1.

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
Constraints                         ``sdc/rmdec_func.sdc`` (125 MHz),
                                    ``sdc/rmdec_func_150.sdc`` (150 MHz),
                                    ``sdc/rmdec_shift.sdc`` (both grades)
Timing reports                      ``reports/<mode>_<corner>.rpt``,
                                    ``reports_150/`` for the 150 MHz grade
IR reports                          ``reports/ir.txt``, ``reports/ir_<rail>.csv``
==================================  =============================================

The models were written one corner per session, from the functional SDC
without its driving cells, and read back in a top of one instance with the
port budgets below (``make views-readback``, passing on both revisions of
release 1.2, run 19). At every port held by a clock the model reads no better
than the block's own flat timing and up to 0.04 ns worse on the functional
ports (0.08 ns on ``llr_ready`` in revision B) and 0.09 ns on the scan
outputs (0.10 ns in revision B), most on outputs, where the model cannot
remove the clock-path pessimism between the launching register and the
reference register. The models' clock-to-output arcs carry no OCV derate:
the chip's timing must apply the cell derates to the block too, or its
outputs read up to 0.1 ns optimistic.

The views, the SPEF and our reports use the cell models that the sign-off
times with (the flow platform's copies, revision 0.1.3). The kit's own
revision 0.1.4 is slower: with it the block keeps 0.771 ns of setup slack at
the slow corner at 125 MHz (0.114 ns at 150 MHz) and 0.066 ns of hold slack
at the fast corner (``make timing-reports CELL_LIBRARY=kit REPORTS=...``, with
``GRADE=150`` for the 150 MHz grade; run 19), so a chip timed with the kit's
newer models should take its block views built the same way. The
typical SPEF is the open extractor's on the final DEF, the same file as the
sign-off's own extraction. The slow and fast files are the typical one with
the capacitance scaled by 1.12 and 0.88 and the resistance left as extracted,
which is how the sign-off derives its corners. The three files equal the
sign-off's apart from their date line, so the views and reports time the block
as the sign-off does. In func mode our reports give 0.803 ns of setup slack at
the slow corner at 125 MHz and 0.134 ns at 150 MHz, and 0.079 ns of hold slack
at the fast corner, against the sign-off's 0.791, 0.134 and 0.079 ns; revision
B reads the same to the picosecond in our reports (0.803, 0.134, 0.079 ns) and
in the sign-off's (0.791, 0.134 and 0.079 ns). At 125 MHz both timers' worst
setup path is the same, from ``llr_data[29]`` to the LLR capture flop
``u_ingest.g_entry[1].entry_q[29]``, where our reports read 12 ps more
slack. The timer correlation below, which times the same endpoint as the
sign-off sets it up, reads it within 0.6 ps of the sign-off, so the 12 ps
come from the report script's own setup of that port path; their cause was
not analysed. Release 1.1's
views of run 15 were built with our earlier factors, 1.11 and 0.89 on the
capacitance and 1.17 and 0.83 on the resistance.

Neither the open extractor nor the sign-off's own extraction reads the metal
fill, so the SPEF holds no fill capacitance. The router's own extraction does
read the fill: in the final stage of release 1.2 it gives 0.11 ns of setup
slack at the slow corner at 150 MHz, the grade that the layout is built on,
and 0.09 ns of hold slack at the fast corner, against the sign-off's 0.134
and 0.079 ns without the fill. The fill's own share was measured on release
1.1.1 (run 17), where it took the router's worst setup slack at the slow
corner from 0.958 to 0.914 ns and moved the worst hold slack at the fast
corner from 0.059 to 0.071 ns; it was not measured again on release 1.2. A
chip that extracts the block with its fill should expect about 44 ps less
setup slack at the slow corner than the SPEF gives.

On release 1.0's layout our timer agreed with the sign-off within 6 ps on the
20 worst functional setup endpoints of either timer at the slow corner and
within 14 ps on the 20 worst hold endpoints at the fast corner
(``make timing-correlation``, run 13). On release 1.1's layout our timer read
12 setup endpoints 28 to 30 ps more optimistic than the sign-off (run 15).
That gap came from our corner factors, not from the timer. With the sign-off's
factors our timer agrees on both revisions of release 1.1 within
-2.0 to +0.5 ps on setup and within -0.1 to +0.3 ps on hold (run 16). On
release 1.2 at 125 MHz it agrees on both revisions within +0.3 to +0.6 ps on
the 20 worst setup endpoints and within +0.0 to +0.3 ps on the 20 worst hold
endpoints (run 19).

Output ports whose delay is given against a reference pin are the exception.
Our timer takes another clock arrival of the reference pin than the sign-off
and reads these ports more pessimistically. In our reports of release 1.2 at
125 MHz the worst message output (``msg_data[1]``) has 86 ps less hold slack
at the fast corner than in the sign-off (0.255 against 0.341 ns), and
``llr_ready`` has 149 ps less setup slack at the slow corner (1.548 against
1.697 ns; revision B 1.507 against 1.656 ns). The models carry no port
budget and are not affected.

Clock tree
----------

From ``make clock-tree``, functional mode, with each mode SDC's buf_4 driver
on the clock ports (it adds about 0.15 ns at the slow corner). Insertion
delay in ns; the tables of the 150 MHz grade (``GRADE=150``) are the same
to the last digit, since the grade changes no clock path:

================  =======================  ==================  ===================
Corner            ``clk`` flops, mean      ``clk`` SRAMs,      ``hclk`` flops,
                  (min to max)             mean                mean (skew)
================  =======================  ==================  ===================
slow_1p08V_125C   2.022 (1.921 to 2.159)   1.186               0.467 (0.007)
typ_1p20V_25C     1.306 (1.239 to 1.385)   0.782               0.294 (0.007)
fast_1p32V_m40C   0.891 (0.832 to 0.945)   0.546               0.199 (0.008)
================  =======================  ==================  ===================

The SRAM clock pins are clocked earlier than the flops by design, so that the
read data reaches its capture flops in time. Since release 1.2 the clock tree
stage plans the lead of each SRAM group: each 512x64 stage bank climbs the
tree until it leads its read data flops by at least 0.95 ns at the slow
corner on the placement estimate, which the read needs at 150 MHz, and the
256x32 memories keep the place above their read data flops' clock gate
(the specification's section Timing grades). The SRAMs' mean is 0.84 ns
ahead of the flops' at the slow corner and 0.52 ns at the typical one. The
sign-off's mean clock arrival of ``clk`` is 2.022, 1.306 and 0.891 ns at the
three corners (run 19, on the same SPEF), the same as ours to the
picosecond.

Clock slew, the late rising transition in ps, worst and mean, at the clock
pins of each group (the falling edge is faster everywhere):

================  ==============  ==============  ==============  ==============  ==============
Corner            ``clk`` flops   clock gates     SRAMs           whole ``clk``   ``hclk`` flops
                  (18,057)        (132)           (12)            network         (119)
================  ==============  ==============  ==============  ==============  ==============
slow_1p08V_125C   109.3 / 71.3    162.9 / 71.1    246.9 / 156.2   246.9 / 70.1    42.7 / 40.0
typ_1p20V_25C     71.3 / 46.2     116.2 / 46.4    195.1 / 109.8   195.1 / 45.2    27.6 / 25.8
fast_1p32V_m40C   47.5 / 30.7     89.8 / 32.0     163.4 / 82.4    163.4 / 30.0    18.7 / 17.5
================  ==============  ==============  ==============  ==============  ==============

The sign-off's clock check gives 71.3 ps at the typical corner
(``clock_slew_ps``, run 19, whose typical SPEF is the same file) against its
limit of 150 ps, the same as our worst flop clock pin. The worst flop is
``u_stage_mem.rd_data[289]``, a read data flop of a stage bank, on a buf_2
leaf at (1102.6, 642.6) um. The worst clock gate input is
``g_engine[2].u_engine.u_span4_gate`` on a buf_16 leaf net. The SRAM clock
pins have the highest slew of the network, since the lead hangs them on
upper tree nets with long wires: S1's at 246.9 ps at the slow corner (on a
buf_16 leaf net at (1081.8, 1770.5) um), S7's at the typical and fast
corners; all are within the models' limits, which the sign-off's electrical
check holds them to.
Each table also names the worst pin of every group with its net, driver and
place. Shift mode gives the same figures.

Supplies
--------

The supply pins are the 26 TopMetal2 stripes of each of VDD and VSS. The
sign-off takes the static drop with ideal supplies at those pins, on the
bench workload at the grade's period (run 19): at 125 MHz (52.3 mW) the worst
drop is 0.64 mV (0.05%) on VDD, at (1942, 1035) um in the core, and 0.71 mV
(0.06%) on VSS, at (1037, 1743) um by the register block under the AHB pins;
at 150 MHz (62.5 mW) it is 0.77 mV (0.06%) on VDD at the same place and
0.72 mV (0.06%) on VSS. The block therefore uses about 0.1 of the 3% of each
rail, and the chip's grid has the rest of the 3%, since the drops of the two
levels add. ``make ir-reports`` repeats the analysis at a stated activity of
0.1 on every net (199 mW, about four times the workload's power at 125 MHz)
and lists the worst place of each rail and the pins assumed: 6.9 mV (0.57%)
on VDD by S7 and 8.5 mV (0.71%) on VSS beside S7 (run 19; revision B the
same). The fill is connected to neither rail, so it changes neither figure.

Revision B
----------

Revision B is revision A's layout with 77 spare cells rewired by a metal-only
ECO; both are signed off at both grades (run 19 for release 1.2; run 15 for
release 1.1, run 12 for release 1.0). Its
views and reports are built by
``make revb-views`` and ``make revb-reports`` under ``build/revb``
(``build/revb/reports_150`` with ``GRADE=150``). Its
differences at the ports are in the interface specification (Revision B): the
LLR source must act on ``llr_ready`` of the cycle before, ready falls with
fewer than 4 free skid entries, and STATUS bit 4 is TIE (write one to clear).
The TIE change awaits the customer's approval; revision B with the LLR change
alone is built by the same flow (``eco/README.rst``). Its base layers equal
revision A's (``make xor``), so the same masks below Metal1 serve both, and
only the metal and via masks differ. Its port budgets and supply pins are
revision A's, and its clock insertion delays and slews are within 3.8 ps and
0.4 ps of revision A's at each corner and in both modes (run 19's tables).
At the slow corner at 125 MHz the ``llr_ready`` output keeps 1.66 ns of its
budget in the sign-off (1.70 ns in revision A), since the ready flop now also
feeds the flop that holds ready of the cycle before. Revision B leaves 3,457
spare cells for later changes, listed by cell and by region in
``scripts/spares_revb.txt``.
