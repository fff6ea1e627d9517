Run 18: the 150 MHz grade and a new base for both grades
========================================================

Run 18 times release 1.1's layout at 150 MHz, finds the cause of its hold
buffers, and builds a new base on the 150 MHz grade's constraints in four
trials. The fourth trial's flow is the new base of main. It also holds the
kit's extra DRC rules on release 1.1.1's masks, which release 1.1.1 left
open. All runs are on this machine with the tools of ``tools/README.rst``
and signoff 1.6d.

Commits
-------

- Release 1.1 at 150 MHz: release 1.1.1's layout (commit 130ba21), timed
  with ``scripts/report_timing.tcl`` and the SDCs as committed in 3d7d55f.
- Trials: 18a is the flow of 4457d05, 18b of e3b1af5, 18c of ea7a1df and
  18d of 3e9ff4f (each built from a working copy equal to that commit's flow
  files). The extra-rule runs used a clean clone of 130ba21.
- The new base: built by ad80ed6 (flow files equal to 3e9ff4f's), on which
  every sign-off run, our own checks, the reports and views of this record
  and the CI dry run ran. The commits after ad80ed6 change documents and
  ``tb/pending`` only.

Release 1.1 at 150 MHz
----------------------

Release 1.1.1's routed layout (release 1.1's cells and wires, its typical,
slow and fast SPEF from the hand-off extraction) was timed with
``scripts/report_timing.tcl`` under ``constraints/rmdec_func_150.sdc`` and the
shift SDC with 6.666 ns bounds. Release 1.1's netlist was also placed under
the 150 MHz SDC (the placement stage alone, ideal clocks, placement
estimate). Slow corner, WNS in ns, failing endpoints and TNS in ns:

=========================  ======================  =======================
Class                      Routed layout           Placed netlist
=========================  ======================  =======================
Overall                    -0.281, 419, -15.119    -0.653, 888, -381.122
SRAM read                  -0.062, 342, -8.431     -0.653, 512, -329.063
Pruner to message store    -0.281, 32, -4.334      met
Pruner to re-encoder       +0.089                  met
Survivor loop              +0.231                  +0.684
SRAM inputs                -0.030, 2, -0.040       +0.499
SRAM enables               +2.016                  +1.694
Lanes to stage banks       -0.030, 2, -0.040       +0.499
LLR capture                +0.673                  +1.143
LLR ready                  +0.861                  +0.480
Message ready in           +1.144                  +0.493
Message out                +2.156                  +2.149
AHB in (``hresetn``)       -0.191, 2, -0.383       -0.337, 2, -0.675
AHB and irq out            +3.339                  +3.112
Crossing clk to hclk       +4.441                  +4.499
Crossing hclk to clk       +5.103                  +5.168
Core reset ``rst_n``       +4.649                  +5.126
Shift, overall             +1.019                  +2.934
=========================  ======================  =======================

Hold at the fast corner kept +0.080 ns in both modes. Of the 419 failing
endpoints of the routed layout, 41 lie in none of the classes: 28 inside
the leaf engines, 5 from the lanes to the direct leaf, 4 in the sequencer and
its lane select, 2 inside the pruner and 2 others, the worst at -0.185 ns. The specification's section Timing grades gives each failing class
its cause and fix, and ``scripts/sram_budget.py`` (table in
``scripts/sram_budget.txt``) the SRAM lead: 0.69 ns for the 512x64 read at
150 MHz, none for the 256x32, with the enables the tightest input pins by
the models. The script stops with an error on a Liberty file that is missing,
cut short, holds a bad number, lacks the A_MEN setup arc or a row of values
(each seen on a doctored copy).

Hold buffers of release 1.1
---------------------------

Release 1.1 has 4,214 hold buffers (2,854 at the clock tree stage, 1,360 at
routing) against 2,683 in release 1.0 (2,000 and 683; release 1.0 rebuilt
from its commit gives the same). Both layouts were timed at the fast corner
on the clock tree stage's database with that stage's hold buffers taken out.
Endpoints under the 0.10 ns margin before repair:

=========================  ===========  ===========  ======================
Class                      Release 1.0  Release 1.1  Release 1.1 netlist,
                                                     gate-run stitching
=========================  ===========  ===========  ======================
Scan hop                   1,498        2,146        36
Functional D               631          1,368        1,283
SRAM pins                  200          85           94
Other                      9            2            2
=========================  ===========  ===========  ======================

The repair runs on the functional mode, and the scan input's hold check has
no condition in the library, so scan hops are repaired there too (the shift
mode's list of endpoints is the same within two).

=========================  ===========  ===========  ======================
Chain hops on the tree     Release 1.0  Release 1.1  Gate-run stitching
=========================  ===========  ===========  ======================
Hops                       18,107       18,127       18,127
On one leaf                4,107        4,320        9,791
Other leaf, same gate      4,627        4,497        8,204
Other gate group           9,373        9,310        132
Paths parting at the root  25           1,682        55
Under 0.10 ns              1,498        2,146        36
Below 0 ns                 21           376          0
Chain length               456 mm       444 mm       531 mm
=========================  ===========  ===========  ======================

- No scan hop on one leaf fails. Of release 1.1's 2,146 failing hops, 2,141
  go to the flops of another clock gate (1,823 gated to another gate, 263
  ungated to gated, 55 gated to ungated). The leaf buffers, gates and
  arrivals of each failing hop were listed from the clock tree stage's
  database.
- The serpentine order ignores clock gates, so about half of all hops cross
  between gate groups in both releases. What changed is the tree: release
  1.1 hangs fifteen gates 3 or 4 stages below the port, against 2 gates at
  stage 4 in release 1.0, and 3,545 flops sit under them (1,024 before).
  Hops onto or off these flops fail at 33% (1,281 of 3,856), against 16% for
  other hops between gates, which accounts for 634 of the 648 more failing
  scan hops.
- On these hops the clock paths part 2 to 4 stages below the port, with 0.5
  to 0.9 ns unshared on the capture side, whose derates pessimism removal
  cannot take off. The failing hops' median capture-late minus launch-early
  is 0.134 ns after pessimism removal, about 0.100 ns of it derate.

The fix stitches the flops of each clock gate in one run, walks each run to
the nearest flop left, and starts each run next to the end of the one
before (``flow/scan_stitch.tcl``). Reordering each chain among its own
members after the tree was tried and left 540 crossings. On release 1.1's
netlist, with its placement up to the spares unchanged, the hold buffers
fall from 4,214 to 1,604 (1,417 + 187), their area from 43,050 to 14,945
um2, and the cell area by 32,469 um2; setup fell from 0.91 to 0.78 ns at
125 MHz by the router's extraction, on paths that the chain order does not
touch (sequencer to lane select, an engine's node registers). The chains
keep their ports, count, lengths and clocks, and ``make check-floorplan``,
``make check-final`` and ``make scan-shift`` pass.

Trials of the new base
----------------------

Every trial builds from release 1.1's RTL with synthesis and every layout
stage on the 150 MHz grade's SDC. Figures are the router's own at the final
stage, then the sign-off's slack check at each grade (``signoff run ...
--only slack,electrical``, its own extraction); setup at the slow corner,
hold at the fast corner, in ns. The trials were built with 4 threads.

====  ===========================  ==============  ===============  ===============  ============
Run   Change over the trial        Router at       Sign-off,        Sign-off,        Hold buffers
      before                       150 MHz         150 MHz          125 MHz
====  ===========================  ==============  ===============  ===============  ============
18a   150 MHz SDC, SRAM lead plan  0.00 / 0.05     -0.074 (1 end)   -                2,495
18b   gate-run scan stitching      -0.06 / 0.08    -0.079 (2 ends)  -                1,256
18c   0.8 ns slew cap in repairs   +0.10 / 0.09    -0.350 (shift    -0.350 (shift    2,465
                                                   recovery, 33)    recovery, 33)
18d   shift mode in the repairs    +0.11 / 0.09    +0.134 / +0.079  +0.791 / +0.079  2,616
====  ===========================  ==============  ===============  ===============  ============

- 18a. Synthesis at 6.666 ns gives 120,961 cells (119,536 at 8.0 ns). The
  tree stage climbs each stage bank's clock until it leads its read data
  flops by 0.95 ns on the placement estimate (0.95 to 1.11 ns reached), and
  no SRAM read fails at 150 MHz. The one failing path runs from
  ``u_pruner.surv_bits[57]`` to ``u_reencoder.mem_din[49]``, through an
  ``a221oi_1`` driving 74 fF at 1.49 ns of slew. The router's extraction
  read it met; our timer on the sign-off's kind of SPEF read the same
  -0.07 ns as the sign-off.
- 18b. The same kind of path fails (``u_reencoder.pending[30]`` to
  ``mem_din[56]``, an ``a221oi_1`` at 1.58 ns of slew). A repair tried in
  a scratch session on 18a's routed database, with the extracted parasitics
  loaded, changed nothing (the router's repair judged no step worth its
  area, and 3,571 drivers had no parasitics from that SPEF), so the cause was
  met upstream instead.
- 18c. Every net is held to 0.8 ns of slew in the placement, tree and
  global-route repairs, and the functional mode meets 150 MHz with +0.129 ns.
  The shift mode then fails: with ``test_mode`` at 1, ``rst_n`` reaches 1,069
  recovery endpoints through the reset tree, a path that only the shift mode
  times, and the repairs timed the functional mode alone. Release 1.1's
  layout kept +1.019 ns there with no repair aimed at it.
- 18d. The clock tree and global-route repairs time the shift mode's scenes
  beside the functional ones (``flow/settings/modes.tcl``). Both grades meet
  in the sign-off's slack and electrical checks.

The hold buffers of 18c and 18d are about twice those of 18b. The scan hops
are not the cause (74 under the margin, 63 + 27 buffers): the functional D
endpoints between flops behind different gates rise from 960 to 2,153, with
the data paths unchanged (median 0.000 ns) and the capture clocks 0.098 ns
later. The slew cap changed the placement (4,828 buffers and 1,327 resized
cells in its repair), hence the tree, and four of the stage banks' clocks
(S0, S1, S4, S7) now hang on upper tree nets with 790 to 1,154 um of wire out
to the SRAM pin and 1,784 to 3,603 registers below, which slows those
registers' clocks. In a trial on the tree stage's database, the stage banks'
clocks back on their first leaf nets took the endpoints under the margin
from 2,456 to 1,539. Driving the SRAM clocks through a buffer at the top of
their long wire is the next step for the hold buffers; it was not tried.

The new base
------------

The trials ran with 4 threads. The flow of 18d, built again from the RTL
with the default 8 threads as CI and the release build do, gave the same
synthesized netlist, placement and final DEF, byte for byte; it is the new
base on main. Revision B's gate lists map onto 77 of its spares (3,457
left), the tie flag on ``spare_183_9``, and the base-layer XOR of the two
revisions is empty (``make xor``; its test 11 of 11).

The sign-off ran on it with ``--only``, each run with its own ``--out``:
every check but the DRC decks and the record once for each revision, the
checks that depend on the grade once for each configuration, and the DRC
deck with density once for each revision:

==================  ============================  ==========================================
Configuration       Checks                        Result and figures
==================  ============================  ==========================================
``rmdec_150``       all but drc and record        25 passed (lvs, routing, rtl, equiv, gatesim,
                                                  mutants and coverage among them); power, IR
                                                  and goals stopped on the workload's period;
                                                  setup +0.134, hold +0.079 ns, 120,949 cells,
                                                  cell area 2,468,834 um2, 2,749 cycles
``rmdec_150``       corners, parasitics, slack,   10 passed: power 62.50 mW (at most 67.5), IR
                    clocks, electrical, sdc,      0.064% (0.77 mV); goals errs only on the
                    constrained, exceptions,      figures of the first run (cycles, die area),
                    power, ir, goals              which met their goals there
``rmdec``           the same grade checks         10 passed: setup +0.791, hold +0.079 ns,
                                                  power 52.27 mW (at most 56.3), IR 0.059%
                                                  (0.71 mV); goals as above
``rmdec``           drc (main rules and density)  PASS: 590 KLayout rules and density, 0
                                                  markers in every part, 48 min, largest
                                                  process 7.1 GB
``rmdec_revb_150``  all but drc and record        29 passed, frozen among them (no cell added,
                                                  removed, moved or resized): setup +0.134,
                                                  hold +0.079 ns, power 62.49 mW, IR 0.064%,
                                                  120,796 cells (its own synthesis)
``rmdec_revb``      drc (main rules and density)  PASS: 590 rules and density, 0 markers,
                                                  41 min, largest process 7.1 GB
``rmdec_revb``      the same grade checks         10 passed: setup +0.791, hold +0.079 ns,
                                                  power 52.27 mW, IR 0.061% (0.73 mV); goals
                                                  errs on the figures of the other runs
==================  ============================  ==========================================

The function, logic and layout checks judge the same files at both grades,
so each revision ran them once, with its 150 MHz configuration; the
checks that depend on the grade ran with each configuration.

Our timer on the hand-off SPEF (``make timing-reports`` at each grade) reads
the same worst slack as the sign-off: +0.134 ns at 150 MHz, with the 512x64
read the worst class, and +0.803 ns at 125 MHz (the sign-off +0.791 ns).
By class at 150 MHz, slow corner: SRAM read +0.134, LLR capture +0.376,
pruner to message store +0.460, pruner to re-encoder +0.600, AHB in
+0.765, message ready in +0.793, survivor loop +0.822, lanes to banks and
SRAM inputs +1.051, LLR ready +1.121, message out +1.255, SRAM enables
+2.147, shift +1.466; hold +0.079 ns at the fast corner. Our own checks on
it: the routed-layout check (6 passed), the floorplan check (spares 2.62%
of the cells, 96.8 um reach, 342 sets; starting utilization 62.8%) and its
test, the scan shift through 18,176 flops in 16 chains and its test, the
XOR and its test.

The sign-off's own verdict lines of these runs (``signoff run ... --only``,
each with its own ``--out``), shortened:

.. code-block:: text

   rmdec_150, all but drc and record (first run)
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  slack        39 of 39 items passed, 790 s
   FAIL  power        3 of 4 items passed, 1604 s
         fail period/clk: the workload test=workload runs clk at 8 ns, and the mode func signs it off at 6.666 ns
   PASS  rtl          7 of 7 items passed, 1959 s
   PASS  lvs          11 of 11 items passed, 2426 s
   SIGNOFF FAIL rmdec_150 (not signed off): 25 passed; failed: power, ir, goals; ... not run: drc, record
   rmdec_150, grade checks (workload at 6.666 ns)
   PASS  slack        39 of 39 items passed, 408 s
   PASS  power        4 of 4 items passed, 693 s
   PASS  ir           2 of 2 items passed, 1241 s
   SIGNOFF FAIL rmdec_150 (not signed off): 10 passed; failed: goals; not run: lock, design, ...
   rmdec, grade checks
   PASS  slack        39 of 39 items passed, 591 s
   PASS  power        4 of 4 items passed, 722 s
   SIGNOFF FAIL rmdec (not signed off): 10 passed; failed: goals; not run: lock, design, ...
   rmdec_revb_150, all but drc and record
   PASS  frozen       6 of 6 items passed, 1745 s
   PASS  power        4 of 4 items passed, 1763 s
   PASS  lvs          11 of 11 items passed, 2688 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL rmdec_revb_150 (not signed off): 29 passed; not applicable: rebuilt, levels, faults; not run: drc, record
   rmdec_revb, grade checks
   PASS  power        4 of 4 items passed, 647 s
   SIGNOFF FAIL rmdec_revb (not signed off): 10 passed; failed: goals; not run: lock, design, ...
   rmdec and rmdec_revb, drc
   PASS  drc          3 of 3 items passed, 2902 s
   PASS  drc          3 of 3 items passed, 2474 s
   rmdec_extra and rmdec_revb_extra on release 1.1.1's masks, drc
   PASS  drc          3 of 3 items passed, 7027 s
   PASS  drc          3 of 3 items passed, 7637 s

Four of these verdicts are SIGNOFF FAIL, and none is SIGNOFF PASS, since no
whole run was made. The first run of ``rmdec_150`` failed power and IR on the
workload's period (fixed in a52d1d7, and both pass in the run after it). In
every grade-check run the goals check errs because the run measured no bench
cycles, die area or frozen-cell counts; each goal item passed in the run
that measured it (cycles 2,749 at most 3,000 and die area 5,817,191 um2 in
the first ``rmdec_150`` run, the cell counts and all seven goals in the
``rmdec_revb_150`` run, power in each grade run). No single run of revision
A passed its goals check as a whole, so that stands as not shown until a
whole run.

Revision A's views were rebuilt from it (``make views``, ``make
views-readback``: the models read back within +0.005 / -0.190 ns of flat
timing at the slow corner, -0.126 at typical and -0.089 at fast, PASS), with
the clock-tree tables of both grades (``make clock-tree``, with
``GRADE=150``) and the IR report. At the slow corner the flops' clock arrives
at 1.921 to 2.159 ns (skew 0.239 ns) and the SRAMs' at 1.003 to 1.516 ns;
the worst clock slew is 109.3 ps at a flop and 246.9 ps at an SRAM clock pin
(S1, on a leaf net with a long wire), against 201.5 ps in release 1.1.1.
Our IR report, at its stated activity, reads 0.57% on VDD and 0.71% on VSS,
worst at S7.

A CI dry run (``.ci/run`` in a clean clone of ad80ed6, with an empty HOME)
passed in 45 minutes and built the same final DEF, byte for byte: the flow,
the early check on the 150 MHz configuration (4 passed), the routed-layout
check, both revisions' equivalence proofs (EQUIVALENT), reset checks, scan
shifts and the XOR. CI aims at 30 minutes; this run shared the machine with
sign-off runs. The commits after ad80ed6 change documents and ``tb/pending``
only.

The first run of the 150 MHz configuration failed its power and IR checks,
because the bench workload ran ``clk`` at its default 8.0 ns; the 150 MHz
configurations now pass the bench ``+period_ns=6.666``, and those checks
were run again.

The kit's extra rules on release 1.1.1
--------------------------------------

The sign-off's ``drc`` check with ``[decks] extra_rules = true`` and density
(``signoff/rmdec_extra.toml``, ``signoff/rmdec_revb_extra.toml``) on release
1.1.1's GDS in a clean clone of 130ba21, ``--only drc`` with its own
``--out``, started at the start of the session:

=========  ==========  ==============  ========================  =======
Revision   Time        Largest         Rules                     Markers
                       process
=========  ==========  ==============  ========================  =======
A          1 h 57 min  7.4 GB          862 KLayout rules,        0
                                       density
B          2 h 07 min  7.3 GB          862 KLayout rules,        0
                                       density
=========  ==========  ==============  ========================  =======

Every part of both runs (back, front, wells, density and the six extra-rule
parts) wrote an empty marker database, so there is no marker to fix. Both
runs started at 02:34 and took about 40 GB together at 02:53, which left
4 GB for the rest of the machine, so revision B's run was stopped at 02:54
and started again from its start at 03:57, once A's parts had passed their
peak; the times above are those of the runs that ended. The largest process
is GNU time's maximum resident size of each run. ``tb/pending`` loses its two
rows for these runs and is empty.

Not run
-------

- On the new base: the kit's extra rules, the record and a whole ``signoff
  run`` of any of the four configurations, the ``--release`` bars, and ``make
  signoff`` from a clean clone. The release 1.2 items stay open for them.
  ``runs/signoff.csv`` still holds release 1.1.1's figures, so the record
  check of the 125 MHz configurations would fail on the new base until a
  whole run writes them again.
- The timer correlation, revision B's views and reports, and the Liberty
  models' correlation with the sign-off on the new base.
- The fill's power, as in run 17.
- A buffer on the SRAM clocks at the top of their long wires, the next step
  for the hold buffers.

Memory set the order of the runs: the two extra-rule runs took about 40 GB
together, and a sign-off run of every check but the DRC decks reached 14 GB
in one process. Our memory guard, which stops our own layout and timing jobs
when less than 3 GB is left, stopped work jobs twice (04:12 and 05:49); each
stopped run was started again from its start and its figures are those of
the run that ended.
