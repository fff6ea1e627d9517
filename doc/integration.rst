Integration notes
=================

Pileus-RMDEC is delivered as one hardened block, ``rmdec``, with its GDS, LEF,
Liberty at the three corners, the final netlist, SPEF and the SDC of each
mode. These notes are for the chip team that places it. The figures are those
of revision A of run 20's layout, signed off at both grades in run 20, and of
revision B of run 21 on it, unless a figure names another run. The views and
reports were built from that layout. Earlier releases (1.0 of run 12, 1.1 of
run 15, 1.1.1 of run 17, 1.2 of run 19) differ in the figures below, not in
the ports, pins, outline or supplies.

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
Activ      32.2%           39.6%           38.1 to 40.6%       35-55%, 25-65%
GatPoly    18.1%           18.1%, no fill  16.6 to 21.2%       at least 15%
Metal1     29.8%           44.3%           41.1 to 46.2%       35-60%, 25-75%
Metal2     16.3%           36.0%           28.5 to 37.8%       35-60%, 25-75%
Metal3     20.0%           37.9%           29.1 to 40.6%       35-60%, 25-75%
Metal4     19.8%           42.4%           30.2 to 47.3%       35-60%, 25-75%
Metal5     11.3%           40.4%           32.0 to 49.0%       35-60%, 25-75%
TopMetal1  7.8%            30.1%           25.0 to 38.5%       25-70%, die only
TopMetal2  10.5%           32.6%           27.2 to 41.4%       25-70%, die only
=========  ==============  ==============  ==================  ==================

The windows are 800 um squares at a 400 um step, as the kit's deck takes
them (``scripts/density_report.py``, revision A of run 20's layout). Metal2 has the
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
port budgets below (``make views-readback``, passing on both revisions). At
every port held by a clock the model reads no better than the block's own
flat timing and up to 0.06 ns worse on the functional ports (``llr_ready``;
0.04 ns in revision B, on ``msg_data``) and 0.10 ns on the scan outputs
(0.11 ns in revision B), most on outputs, where the model cannot
remove the clock-path pessimism between the launching register and the
reference register. The models' clock-to-output arcs carry no OCV derate:
the chip's timing must apply the cell derates to the block too, or its
outputs read up to 0.1 ns optimistic.

The views, the SPEF and our reports use the cell models that the sign-off
times with (the flow platform's copies, revision 0.1.3). The kit's own
revision 0.1.4 is slower: with it the block keeps 0.864 ns of setup slack at
the slow corner at 125 MHz (0.101 ns at 150 MHz) and 0.069 ns of hold slack
at the fast corner (``make timing-reports CELL_LIBRARY=kit REPORTS=...``, with
``GRADE=150`` for the 150 MHz grade), so a chip timed with the kit's
newer models should take its block views built the same way. The
typical SPEF is the open extractor's on the final DEF, the same file as the
sign-off's own extraction. The slow and fast files are the typical one with
the capacitance scaled by 1.12 and 0.88 and the resistance left as extracted,
which is how the sign-off derives its corners. The three files equal the
sign-off's apart from their date line, so the views and reports time the block
as the sign-off does. Our reports read the parasitics before the SDC, as the
sign-off does, because the port budgets count from the register at the mean
clock arrival, which the SDC finds on the loaded wires. In func mode our
reports give 0.929 ns of setup slack at the slow corner at 125 MHz and
0.226 ns at 150 MHz, and 0.086 ns of hold slack at the fast corner, against
the sign-off's 0.929, 0.227 and 0.086 ns. At 125 MHz both timers' worst setup
path is the same, from ``llr_data[5]`` to the LLR capture flop
``u_ingest.g_entry[1].entry_q[5]``. Release 1.1's views of run 15 were built
with our earlier factors, 1.11 and 0.89 on the capacitance and 1.17 and 0.83
on the resistance.

Neither the open extractor nor the sign-off's own extraction reads the metal
fill, so the SPEF holds no fill capacitance. The router's own extraction does
read the fill: in the final stage of run 20's layout it gives 0.14 ns of
setup slack at the slow corner at 150 MHz, the grade that the layout is built
on, and 0.09 ns of hold slack at the fast corner, against the sign-off's 0.227
and 0.086 ns without the fill. The fill's own share was measured on release
1.1.1 (run 17), where it took the router's worst setup slack at the slow
corner from 0.958 to 0.914 ns and moved the worst hold slack at the fast
corner from 0.059 to 0.071 ns; it was not measured again since. A
chip that extracts the block with its fill should expect about 44 ps less
setup slack at the slow corner than the SPEF gives.

On release 1.0's layout our timer agreed with the sign-off within 6 ps on the
20 worst functional setup endpoints of either timer at the slow corner and
within 14 ps on the 20 worst hold endpoints at the fast corner
(``make timing-correlation``, run 13). On release 1.1's layout our timer read
12 setup endpoints 28 to 30 ps more optimistic than the sign-off (run 15).
That gap came from our corner factors, not from the timer. With the sign-off's
factors our timer agrees on both revisions of release 1.1 within
-2.0 to +0.5 ps on setup and within -0.1 to +0.3 ps on hold (run 16). On run
20's layout at 125 MHz it agrees within -0.3 to +0.1 ps on the 20 worst setup
endpoints and within +0.0 to +0.3 ps on the 20 worst hold endpoints (run 20,
revision A; revision B the same apart from ``llr_ready`` below).

Output ports whose delay is given against a reference pin are the exception.
Our timer takes another clock arrival of the reference pin than the sign-off
and reads these ports more pessimistically. In our reports of run 20's
layout at 125 MHz the worst message output (``msg_data[0]``) has 68 ps less
hold slack at the fast corner than in the sign-off (0.202 against 0.270 ns),
and ``llr_ready`` has 159 ps less setup slack at the slow corner (1.089
against 1.248 ns; in revision B, where it is our reports' worst setup path,
0.926 against 1.105 ns in run 20's sign-off). The models carry no port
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
slow_1p08V_125C   1.980 (1.847 to 2.129)   1.118               0.475 (0.008)
typ_1p20V_25C     1.271 (1.179 to 1.365)   0.724               0.303 (0.009)
fast_1p32V_m40C   0.866 (0.795 to 0.929)   0.503               0.207 (0.010)
================  =======================  ==================  ===================

The SRAM clock pins are clocked earlier than the flops by design, so that the
read data reaches its capture flops in time. Since release 1.2 the clock tree
stage plans the lead of each SRAM group: each 512x64 stage bank climbs the
tree until it leads its read data flops by at least 0.95 ns at the slow
corner on the placement estimate, which the read needs at 150 MHz, and the
256x32 memories keep the place above their read data flops' clock gate
(the specification's section Timing grades). The SRAMs' mean is 0.86 ns
ahead of the flops' at the slow corner and 0.55 ns at the typical one. The
sign-off's mean clock arrival of ``clk`` is 1.980, 1.271 and 0.866 ns at the
three corners (run 20, on the same SPEF), the same as ours to the
picosecond.

Clock slew, the late rising transition in ps, worst and mean, at the clock
pins of each group (the falling edge is faster everywhere):

================  ==============  ==============  ==============  ==============  ==============
Corner            ``clk`` flops   clock gates     SRAMs           whole ``clk``   ``hclk`` flops
                  (18,052)        (132)           (12)            network         (129)
================  ==============  ==============  ==============  ==============  ==============
slow_1p08V_125C   100.5 / 64.3    185.6 / 59.2    247.8 / 168.4   247.8 / 67.0    38.4 / 34.9
typ_1p20V_25C     63.3 / 41.6     138.8 / 38.8    182.0 / 117.8   182.0 / 43.1    24.6 / 22.8
fast_1p32V_m40C   40.7 / 27.8     110.1 / 26.9    144.5 / 88.7    144.5 / 28.6    16.8 / 15.8
================  ==============  ==============  ==============  ==============  ==============

The sign-off's clock check gives 63.3 ps at the typical corner
(``clock_slew_ps``, run 20, whose typical SPEF is the same file) against its
limit of 150 ps, the same as our worst flop clock pin. The worst flop is
``u_stage_mem.rd_data[429]``, a read data flop of a stage bank, on a buf_2
leaf at (1429.4, 778.7) um. The worst clock gate input is
``g_engine[1].u_engine.u_transform_gate`` on a buf_16 leaf net. The SRAM clock
pins have the highest slew of the network, since the lead hangs them on
upper tree nets with long wires: S2's at every corner, 247.8 ps at the slow
corner (on a buf_16 leaf net at (2153.6, 1770.5) um); all are within the
models' limits, which the sign-off's electrical check holds them to.
Each table also names the worst pin of every group with its net, driver and
place. Shift mode gives the same figures.

Supplies
--------

The supply pins are the 26 TopMetal2 stripes of each of VDD and VSS. The
sign-off takes the static drop with ideal supplies at those pins, on the
bench workload at the grade's period (run 20): at 125 MHz (52.6 mW) the worst
drop is 0.79 mV (0.07%) on VDD, at (1040, 1754) um by the AHB input buffers
under the north edge, and 0.71 mV (0.06%) on VSS, at (1039, 1735) um beside
it; at 150 MHz (62.8 mW) it is 0.89 mV (0.07%) on VDD, at (1435, 544) um in
the core, and 0.71 mV (0.06%) on VSS at the same place as at 125 MHz. The
block therefore uses about 0.1 of the 3% of each
rail, and the chip's grid has the rest of the 3%, since the drops of the two
levels add. ``make ir-reports`` repeats the analysis at a stated activity of
0.1 on every net (200 mW, about four times the workload's power at 125 MHz)
and lists the worst place of each rail and the pins assumed: 6.9 mV (0.57%)
on VDD by S7 and 6.4 mV (0.53%) on VSS by S7. The fill is connected to
neither rail, so it changes neither figure.

Revision B
----------

Revision B is revision A's layout with 78 spare cells rewired by a metal-only
ECO; both are signed off at both grades (runs 20 and 21 on run 20's layout;
run 19 for release 1.2, run 15 for release 1.1, run 12 for release 1.0). Its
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
revision A's, its clock insertion delays are within 1.3 ps and its clock
slews within 0.2 ps of revision A's at each corner in functional mode, and
its IR report is revision A's to 0.01 mV. At the slow corner at 125 MHz the
``llr_ready`` output keeps 1.10 ns of its budget in the sign-off (1.25 ns in
revision A), since the ready flop now also feeds the flop that holds ready of
the cycle before. Revision B leaves 3,496 spare cells for later changes,
listed by cell and by region in ``scripts/spares_revb.txt``.
