Run 13: release 1.0.1
=====================

Release 1.0.1 answers four questions that a chip team asked of release 1.0 (commit 6693df7):
the kit's extra DRC rules, our timer against the sign-off's, the clock slew, and a reset check
that sees a missing reset. None of them moved a cell. Every change is in reports, scripts,
checks and records, and both layouts are release 1.0's.

Extra DRC rules
---------------

Each revision has a configuration of its own, ``signoff/rmdec_extra.toml`` and
``signoff/rmdec_revb_extra.toml``, which differ from ``rmdec.toml`` and ``rmdec_revb.toml`` only
in ``[decks] extra_rules = true``. Each ran ``signoff run ... --only drc`` with its own
``--out`` on the final GDS of release 1.0 in run 12's clone (the same GDS that run 13's clean
clone rebuilt, compared by ``strmcmp``). Revision A's run started at 09:06, at the start of the
session, with only short timing runs of ours beside it. Revision B's run started at 10:26 beside
it, because two runs one after the other would not have ended within the session, and the clean
clone's sign-off of the release ran beside revision B's last 31 minutes. With the session's other
work (simulation, synthesis, timing runs and that sign-off) the machine held at most 42 GB of its
47 GB (at 12:02), by a memory log every 20 to 30 s from 10:26. A guard that stopped our own jobs first under
6 GB free stopped one timing run at 12:02 and neither DRC run. The sign-off splits the extra
rules into six parts and runs four KLayout processes at a time, each on one core, so the runs
took no core from each other, and each run's time is its time alone or more.

=====================  =========================  =========================
                       Revision A                 Revision B
=====================  =========================  =========================
Configuration          ``rmdec_extra.toml``       ``rmdec_revb_extra.toml``
Wall time              3 h 02 min 40 s            2 h 51 min 49 s
                       (10,951 s)                 (10,295 s)
Peak memory of one     7.4 GB                     7.4 GB
process
Rules run              862                        862
Markers                0                          0
Verdict line           ``PASS drc 3 of 3 items    ``PASS drc 3 of 3 items
                       passed, 10951 s``          passed, 10295 s``
=====================  =========================  =========================

Markers by part of the deck (each part is one KLayout run on one core; the rules that it
reports in its log, its time, and its markers in each revision). Every rule of every part
reported 0 errors:

=============  ===============  ===========  ===========  =========
Part           Rules reported   A time (s)   B time (s)   Markers
=============  ===============  ===========  ===========  =========
main, front    (tiled)          1,644        1,294        0 and 0
main, wells    (tiled)          1,221        1,041        0 and 0
main, back     (tiled)          1,728        1,302        0 and 0
extra 0        194              9,927        9,210        0 and 0
extra 1        1 (LU.a)         1,118        1,363        0 and 0
extra 2        1                3,236        3,974        0 and 0
extra 3        1                3,108        3,862        0 and 0
extra 4        2                4,182        4,698        0 and 0
extra 5        93               2,067        1,699        0 and 0
=============  ===============  ===========  ===========  =========

The longest part, the kit's front-end extra rules (181 checks in 2,405 lines of deck), took
2 h 45 min on one core for revision A and 2 h 34 min for revision B. No marker was found, so nothing was fixed, and the item is closed
for both revisions. The density rules were not run (``density was not checked``), and the block
has no metal fill.

Timer against the sign-off
--------------------------

Our reports at release 1.0 read 0.559 ns of func setup slack at the slow corner where the
sign-off reads 0.813 ns, on the same layout. The worst endpoints differ too: ours was
``u_lanes.leaf_in_llr[126]`` (the sign-off reads 0.848 ns there), the sign-off's is the read
path of stage bank S6 into ``u_stage_mem.u_s6.dout[62]`` (ours read 0.773 ns there). Every run
below times release 1.0's layout in func mode with our timer, one corner a session, on the
union of both timers' 20 worst endpoints (34 setup endpoints at the slow corner, 31 hold
endpoints at the fast corner), against the endpoint slacks of run 12's release run of the
sign-off. The commands are ``scripts/timing_correlation.tcl`` with the inputs named.

==========================================================  ==================  ==================
Run (what differs from the sign-off's inputs)               setup, ours minus   hold, ours minus
                                                            sign-off (ps)       sign-off (ps)
==========================================================  ==================  ==================
release 1.0 scripts: router's extraction, kit cell models   -342 to -5          -56 to +21
the same without pessimism removal                          -474 to -96         not run
sign-off's SPEF, kit cell models                            -286 to -7          not run
router's extraction, sign-off's cell models                 -69 to +17          -40 to +42
router's extraction with the sign-off's corner factors      -82 to +18          not run
sign-off's typical extraction with our corner factors       -6 to +14           not run
sign-off's SPEF and cell models                             -5 to +1            0 to +1
release 1.0.1: open extractor on our DEF, our corner        -6 to +14           -13 to +13
factors, sign-off's cell models
the same without the 5% derate on clock cells and nets      +33 to +172         not run
the same with an ideal slew at the clock ports              -6 to +14           not run
==========================================================  ==================  ==================

Two causes account for the whole difference, and both are ours:

- Cell models. The sign-off reads the flow platform's copies of the cell Liberty (revision
  0.1.3). Our scripts read the kit's own (revision 0.1.4), whose tables are slower on many cells
  (1,820 table rows differ at the slow corner). On the leaf path above the kit's models add 270 ps to the
  data arrival, 5 to 25 ps a stage, and take 282 ps of slack. This is most of the difference on
  logic paths.
- Extraction. The router's extractor gives a median 6.4% more capacitance per net than the open
  extractor on the same pattern rules (the 5% to 95% range of the ratio is 0.98 to 1.34), and it
  leaves most of the via resistance out: one 3-pin net reads 19 ohm against 127. Clock nets are
  then too fast and logic too slow. The sign-off's S6 read path above lost 52 ps in the launch
  clock and 100 ps in the capture clock, so 40 ps of slack.

The sign-off's worst endpoint, set stage by stage beside the sign-off's own report
(``scripts/timing_correlation.py stages``; a few of its rows, loads in fF, slews and times in
ns, and the arrival difference that each stage adds in ps). Before, with release 1.0's scripts:

.. code-block:: text

   part     pin                                              cell                  load    load    slew    slew |     time     time  diff ps  added
   launch   clk                                              in                   82.90   82.22  0.1526  0.1508 |   0.1014   0.1180    -16.6  -16.6
   launch   clkbuf_6_0_0_clk/X                               sg13g2_buf_2         16.80   15.67  0.0699  0.0672 |   1.6238   1.6741    -50.3  -18.6
   launch   u_stage_mem.u_s6.u_macro/A_CLK                   _512x64_c2_bm_bist       -       -  0.1283  0.1322 |   1.8107   1.8627    -52.0   -5.9
   data     u_stage_mem.u_s6.u_macro/A_DOUT[62]              _512x64_c2_bm_bist    7.60    7.19  0.0747  0.0730 |   8.6126   8.6641    -51.5  -51.5
   data     u_stage_mem.u_s6.dout[62]$_DFF_P_/D              sg13g2_sdfrbpq_1         -       -  0.0560  0.0547 |   8.6129   8.6646    -51.7   -0.2
   capture  clk                                              in                   80.60   82.22  0.1489  0.1508 |   8.0895   8.1068    -17.3  -17.3
   capture  clkbuf_7_6__f_clk/X                              sg13g2_buf_16       113.90  115.39  0.0664  0.0683 |   9.7082   9.7958    -87.6  -21.2
   capture  u_stage_mem.u_s6.dout[62]$_DFF_P_/CLK            sg13g2_sdfrbpq_1         -       -  0.0723  0.0737 |   9.8562   9.9562   -100.0   -0.9
   clock reconvergence pessimism               0.0900    0.0808   +9.2 ps
   data arrival time                           8.6129    8.6646  -51.7 ps
   data required time                          9.3858    9.4774  -91.6 ps
   slack                                       0.7729    0.8128  -39.9 ps

After, with release 1.0.1's:

.. code-block:: text

   part     pin                                              cell                  load    load    slew    slew |     time     time  diff ps  added
   launch   clk                                              in                   81.60   82.22  0.1500  0.1508 |   0.1009   0.1180    -17.1  -17.1
   launch   clkbuf_6_0_0_clk/X                               sg13g2_buf_2         15.60   15.67  0.0672  0.0672 |   1.6977   1.6741    +23.6   +5.9
   launch   u_stage_mem.u_s6.u_macro/A_CLK                   _512x64_c2_bm_bist       -       -  0.1331  0.1322 |   1.8874   1.8627    +24.7   +2.2
   data     u_stage_mem.u_s6.u_macro/A_DOUT[62]              _512x64_c2_bm_bist    7.20    7.19  0.0738  0.0730 |   8.6889   8.6641    +24.8  +24.8
   data     u_stage_mem.u_s6.dout[62]$_DFF_P_/D              sg13g2_sdfrbpq_1         -       -  0.0553  0.0547 |   8.6894   8.6646    +24.8   -0.0
   capture  clk                                              in                   81.60   82.22  0.1500  0.1508 |   8.0913   8.1068    -15.5  -15.5
   capture  clkbuf_7_6__f_clk/X                              sg13g2_buf_16       114.50  115.39  0.0680  0.0683 |   9.8209   9.7958    +25.1   +6.8
   capture  u_stage_mem.u_s6.dout[62]$_DFF_P_/CLK            sg13g2_sdfrbpq_1         -       -  0.0738  0.0737 |   9.9837   9.9562    +27.5   +0.2
   clock reconvergence pessimism               0.0815    0.0808   +0.7 ps
   data arrival time                           8.6894    8.6646  +24.8 ps
   data required time                          9.5053    9.4774  +27.9 ps
   slack                                       0.8158    0.8128   +3.0 ps

At the clock port our timer books 17 ps less of the driving cell's delay than the sign-off
and as much more at the first buffer, so the two agree again at that buffer's output. With the
new SPEF the loads agree within 1% and the clock wires are slightly slower than the
sign-off's, from our resistance factor.

Pessimism removal is on in both timers (the sign-off's report removes 0.081 ns on the S6 path,
ours 0.082 ns). Both derate clock and data cells and nets by 5% from the same SDC. The clock
ports' slew cancels between launch and capture. Our corner factors (1.11 on capacitance and 1.17
on resistance at the slow corner, 0.89 and 0.83 at the fast one) differ from the sign-off's
(1.12 and 1.0, 0.88 and 1.0), which leaves up to 14 ps. The timer itself agrees within 5 ps when
it has the sign-off's inputs.

Fixes, in the report and view scripts only:

- ``flow/extract.tcl`` now runs in OpenROAD on the final DEF. Its typical SPEF is the sign-off's
  own, line for line. The slow and fast files keep our scaled units.
- ``flow/views_settings.tcl`` gives every report and view the sign-off's cell models.
  ``CELL_LIBRARY=kit`` selects the kit's revision 0.1.4 for a second set of reports.
- ``make timing-correlation`` compares the 20 worst func setup and hold endpoints of either
  timer with the sign-off's from a sign-off run of the same layout. It fails beyond 20 ps, and
  its test (``make test-timing-correlation``) sees it fail on a copy with one endpoint 30 ps
  worse.

With ``CELL_LIBRARY=kit`` (the kit's revision 0.1.4) and the new SPEF, the same scripts read
+0.570 ns of func setup slack at the slow corner and +0.053 ns of hold slack at the fast corner on
this layout (``make timing-reports``, commit 06aa3cd), against +0.816 and +0.076 ns with the
sign-off's models.

Agreement reached on release 1.0's layout:

===================================  ==============  =============  =========================
Endpoints (func)                     Sign-off worst  Ours worst     Ours minus sign-off
===================================  ==============  =============  =========================
20 + 20 worst setup, slow corner     0.8128 ns       0.8158 ns      -5.7 to +3.1 ps
20 + 20 worst hold, fast corner      0.0743 ns       0.0759 ns      -9.7 to +13.3 ps
(registers and SRAM pins)
the same, output ports               0.1547 ns       0.0877 ns      -66.9 to -62.2 ps
===================================  ==============  =============  =========================

The output ports are the one residual, and it is the timer's. Our timer times a hold check
against an output delay given with ``-reference_pin`` at that pin's late clock arrival, where
the sign-off takes the early one. The difference is the reference flop's late minus early
arrival less its pessimism removal, 62 to 67 ps on the message outputs. The run with the
sign-off's SPEF and cell models shows the same 58 ps, and OpenROAD's timer on our inputs reads
0.1532 ns at ``msg_data[6]`` against the sign-off's 0.1547 ns. The check lists these endpoints
apart and does not fail on them. The Liberty models are not affected, since their arcs run from
the clock port and carry no port budget.

Clock slew
----------

``make clock-tree`` now gives the late transition at the clock pins of flops, clock gates and
SRAMs and over the whole clock network, for each clock, mode and corner, with the worst pin, its
net, its driver and its place. A clock driver without parasitics, a clock pin that no clock
reaches and an empty group stop the run; each was seen to stop it once (a SPEF copy without the
net behind one clock gate, an SDC copy with a clock on ``irq`` and one with a leaf buffer
disabled). The first version missed the unannotated net, because the timer escapes brackets in
that list, and the name match was mended. Release 1.0's layout, functional mode, worst and mean
in ps:

================  ==============  ==============  ==============  ==============
Corner            ``clk`` flops   clock gates     SRAMs           ``hclk`` flops
================  ==============  ==============  ==============  ==============
slow_1p08V_125C   115.1 / 70.5    148.4 / 81.6    201.5 / 150.9   43.6 / 41.6
typ_1p20V_25C     73.9 / 45.7     102.7 / 53.9    129.0 / 97.2    28.2 / 26.8
fast_1p32V_m40C   48.2 / 30.3     72.9 / 36.7     84.1 / 64.2     19.1 / 18.2
================  ==============  ==============  ==============  ==============

The sign-off's ``clock_slew_ps`` of run 12 is 73.9 ps at the typical corner, the same as our
worst flop clock pin. Before the SPEF was mended the same table read 77.9 ps there. Revision B's
tables are within 0.5 ps of these. The constraints were not changed.

Reset check
-----------

The four-state reset check watched the outputs for 50 cycles, and copies without the reset of
``irq_q`` or ``done_q`` passed it. ``scripts/reset_registers.py`` now reads the RTL (Yosys with
``read_slang``) and lists every register with an asynchronous reset: 203 registers of 1,174
flop bits in revision A and 206 of 1,177 in revision B, with their reset values, resets and
clocks, and the 247 registers without a reset with the reason for each. It finds every reset
flop by name in the routed netlist. The 24 it does not find are the ``u_stage_mem.ptr`` bits of
the tenth level, which a SAT proof shows nothing reads. A flop that is neither found nor
explained fails the table. The tables stand in ``tests/xcheck``, and ``make xcheck-netlist``
and ``make revb-xcheck`` build them again and compare.

The bench runs both resets together, then ``rst_n`` alone, then ``hresetn`` alone. Before each
it makes that reset's flops unknown, checks every reset flop's value during the reset and just
before the release, and checks that every one is known 50 cycles after. The check during the
reset is what catches ``irq_q``: without its reset it loads 0 on the first ``hclk`` edge of the
reset, so a check after the release alone would pass it.

=================================================  ================  =====================
Run                                                Result            Simulation time
=================================================  ================  =====================
RTL, revision A and patched RTL of revision B      pass              0.2 s, 0.3 s
routed netlist, revision A and revision B          pass              1.8 s, 3.7 s
netlist copy, ``irq_q`` reset pin tied inactive    fails, named      3.0 s
netlist copy, ``done_q`` reset pin tied inactive   fails, named      3.8 s
netlist copy, ``msg_valid`` reset pin tied         fails, named      2.8 s
RTL copies without the reset of ``irq_q``,         both fail, named  0.2 s
``done_q``
netlist without the flops of ``ready_run_q`` and   table explains    -
``pending[0]``                                     them (equal,
                                                   constant)
netlist without the flop of ``irq_q``              table fails       -
=================================================  ================  =====================

The check found one register that comes out of reset known and turns unknown later:
``u_message.msg_data`` loads the unreset message assembly whenever the message port is open, in
the RTL and in both netlists. The word counts only with ``msg_valid``, so
``tests/xcheck/reset_qualified.tsv`` lets it be unknown after the release only while
``msg_valid`` is a known 0. Its reset value is still checked during the reset.

What the check still cannot see: a reset in the middle of traffic (all inputs are 0), a
register that turns unknown between the checks, skew, recovery and glitches of the reset tree
(zero delay), scan mode, and registers without a reset, whose reasons are read from the
structure and not proven.

Release
-------

Release 1.0.1 is commit 7beebfd. A clean clone of it (run 13's clone) ran ``make final revb-rtl
revb-synth revb-eco`` and then ``make signoff`` at 8 threads. The layouts came out as release
1.0's: both final DEFs are the same files byte for byte (``4a5525df...`` for revision A,
``d30413a7...`` for revision B), and both GDS files equal run 12's by ``strmcmp`` (their bytes
differ only in the time stamps of the library and its cells). The sign-off then gave:

.. code-block:: text

   SIGNOFF PASS rmdec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rmdec_revb: 31 passed; not applicable: rebuilt, levels, faults

Revision A's report ended (excerpt of ``make signoff``'s output):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 639 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_codeword_cycles=2749 ... power_mw=62.628 period_ns=8 setup_slack_ns=0.81277
            hold_slack_ns=0.074262 ...
   SIGNOFF PASS rmdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

All figures were those of release 1.0 (setup +0.81277 ns for revision A and +0.81273 ns for
revision B, hold +0.074262 ns, 62.628 and 62.631 mW, 2,749 cycles), and the record check
compared 16 of 16 items on each. Our own checks after them:

=======================================  ==============================================
Check                                    Result in the clean clone
=======================================  ==============================================
reset check, RTL and revision A netlist  tables match; pass (203 registers, 1,174 and
                                         1,150 flops)
its tests                                7 passed, 0 failed; 2 passed, 0 failed
reset check, revision B                  table matches; pass (206 registers, 1,177
                                         and 1,153 flops)
routed-layout check                      6 passed, 0 failed
scan shift, both revisions, and test     pass (18,123 flops in 16 chains); test passes
floorplan check and test                 0 failed; 11 passed, 0 failed
equivalence, revision A and B            four proofs EQUIVALENT (exit 0)
base-layer XOR and test                  XOR PASS; 9 passed, 0 failed
timer correlation, revision A, and test  PASS (setup -5.7 to +3.1 ps, hold -9.7 to
                                         +13.3 ps, 7 output ports listed); test PASS
timer correlation, revision B            PASS (setup -5.7 to +3.1 ps, hold -9.7 to
                                         +13.3 ps; 4 output ports listed, among
                                         them ``llr_ready`` setup -154 ps)
=======================================  ==============================================

``make signoff`` took 1 h 58 min and ended with exit status 0; its largest process held 15.3 GB.
Revision A's sign-off ran beside the last 31 minutes of revision B's extra-rule DRC run, with the
sign-off's processes set to be the first that the kernel would stop for memory. The machine held
at most 36 GB then, and nothing was stopped.

Not run in this release: the ``--release`` runs (release 1.0's, on the same layouts and
configurations, stand), the density rules, and a CI dry run of this commit.

After the release, ``signoff/rmdec.toml`` gained the next stepping's power goal (at most
56.3 mW), which release 1.0.1's 62.63 mW misses; it stands in ``tb/pending`` until the power
work lands.
