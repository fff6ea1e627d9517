Run 16: corner factors of the hand-off SPEF
===========================================

Release 1.1's timer correlation failed in run 15: our timer read 12 of the worst setup
endpoints 28 to 30 ps more optimistic than the sign-off, against a bar of 20 ps. This run finds
the cause in the corner factors of our slow and fast SPEF, sets them to the sign-off's, and
repeats the correlation. No layout, constraint or sign-off configuration changed.

Every figure below times release 1.1's layout (commit c1f0ee0) in func mode: revision A's final
DEF and database and revision B's ECO database, the same files by sha256 as run 15's release run
built and signed off. The reference is run 15's sign-off run of release 1.1 (``--record``), its
endpoint slacks at the slow corner (setup) and the fast corner (hold). It reads 1.0139 ns of setup
slack and 0.0803 ns of hold slack on revision A, and 1.0106 and 0.0801 ns on revision B.

OpenROAD's timer
----------------

We first timed the same endpoints with OpenROAD's own timer on the same inputs as ours
(``make timing-correlation-openroad``): the final DEF, our slow and fast SPEF of run 15, the
sign-off's cell models and the functional SDC. It reads the same slacks as ours within 1.4 ps on
every endpoint, so the timer is not the cause:

=====================  ==========================  ==========================
Endpoints (func)       Our timer minus sign-off    OpenROAD minus sign-off
=====================  ==========================  ==========================
setup, slow corner     -0.8 to +30.0 ps (12 over)  -1.4 to +31.3 ps (12 over)
hold, fast corner      -13.9 to +6.3 ps            -13.9 to +6.5 ps
revision B, setup      -0.8 to +30.3 ps (13 over)  -1.3 to +31.5 ps (13 over)
revision B, hold       -13.9 to +6.3 ps            -13.9 to +6.5 ps
=====================  ==========================  ==========================

Given the sign-off's own SPEF instead, OpenROAD reads every endpoint as the sign-off does
(0.0 ps on both revisions), and our timer reads setup -2.0 to +0.5 ps and hold -0.1 to +0.3 ps.
The typical files are the same line for line, so the difference lies in how the slow and fast
files are derived from it.

Cause
-----

Our slow file scaled the capacitance by 1.11 and the resistance by 1.17, and the fast file by
0.89 and 0.83, the medians of the kit's maximum and minimum rule sets against their nominal
set. The sign-off's extraction scales only the capacitance, by 1.12 and 0.88. Each factor was
tried alone on the slow file:

======================================  ======================  =========================
Slow SPEF, capacitance and resistance   Our timer, setup        OpenROAD, setup
======================================  ======================  =========================
1.11 and 1.17 (run 15)                  -0.8 to +30.0 ps        -1.4 to +31.3 ps
1.11 and 1.00                           +1.9 to +24.3 ps        +1.5 to +25.2 ps
1.12 and 1.17                           -2.5 to +5.3 ps         -3.0 to +6.2 ps
1.12 and 1.00 (the sign-off's)          -2.0 to +0.5 ps         0.0 to 0.0 ps
======================================  ======================  =========================

- Capacitance. The factor of 1.11 against 1.12 makes the 6.2 ns data path into the message
  unit's slot 6 (a nor2b_2 driving 170 fF, then eleven buf_2 stages and a buf_1) 24 ps faster.
  On release 1.0's layout the same factors left at most 14 ps (run 13), because the worst setup
  path there was an SRAM read with no logic after the macro.
- Resistance. The factor of 1.17 makes each top buf_16 stage of the ``clk`` tree about 13 ps
  later (9 ps in its long wire, 4 ps in the cell from the slower input slew), which is what run
  15 saw. Most of it is common to the launch and capture clocks, so it costs these paths only
  about 6 ps of slack.

On these paths both errors make the slack more optimistic, so they add up to 30 ps.

The two clock stages that run 15 named, on the path to
``u_message.g_slot[6].slot_message[134]``, with slews in ns, loads in fF and delays in ps. The
sign-off's report gives one delay a stage and no input slew, so its split into wire and cell is
taken from OpenROAD on the sign-off's SPEF, which gives the sign-off's arrival at every pin:

==============================  ====================  ==========  =====  ====  =====  =====  ======  =======
Clock buffer                    Timer and SPEF        Input slew  Load   Wire  Cell   Stage  Output  Arrival
==============================  ====================  ==========  =====  ====  =====  =====  ======  =======
launch, ``clkbuf_2_0__f_clk``   ours, run 15's        0.1531      135.8  69.4  186.3  255.7  0.0706  0.7010
launch, ``clkbuf_2_0__f_clk``   sign-off              \-          136.7  \-    \-     242.4  0.0723  0.6800
launch, ``clkbuf_2_0__f_clk``   OpenROAD, sign-off's  0.1394      136.7  60.4  182.0  242.4  0.0723  0.6800
capture, ``clkbuf_leaf_3_clk``  ours, run 15's        0.1314      171.8  49.9  171.8  221.7  0.0890  8.8611
capture, ``clkbuf_leaf_3_clk``  sign-off              \-          172.9  \-    \-     213.2  0.0894  8.8330
capture, ``clkbuf_leaf_3_clk``  OpenROAD, sign-off's  0.1214      172.9  43.4  169.7  213.1  0.0894  8.8330
==============================  ====================  ==========  =====  ====  =====  =====  ======  =======

Fix
---

``flow/extract.tcl`` now scales the capacitance by 1.12 (slow) and 0.88 (fast) and leaves the
resistance as extracted, so the hand-off views and our reports time the layout as the sign-off
does. ``make spef`` then writes all three files of each revision equal to the sign-off's, line
for line apart from the ``*DATE`` line, which we checked against the sign-off run's parasitics
for both revisions.

Result
------

``make spef``, ``make timing-correlation`` and ``make test-timing-correlation`` for revision A,
and ``make revb-timing-correlation`` for revision B, each with ``SIGNOFF_TIMING`` or
``SIGNOFF_TIMING_REVB`` naming the timing folder of run 15's sign-off run. ``FINAL_DEF``,
``FINAL_DB``, ``SPEF_DIR`` and ``CORRELATION`` named copies of release 1.1's files and folders
outside ``build/``, so that the runs read release 1.1's layouts whatever ``build/`` held at the
time. Revision A:

.. code-block:: text

   setup: 20 endpoints, difference -2.0 to +0.5 ps, worst sign-off 1.0139 ns, worst ours 1.0132 ns
   hold: 20 endpoints, difference -0.1 to +0.3 ps, worst sign-off 0.0803 ns, worst ours 0.0804 ns
   timing correlation PASS

Revision B:

.. code-block:: text

   setup: 20 endpoints, difference -2.0 to +0.5 ps, worst sign-off 1.0106 ns, worst ours 1.0099 ns
   hold: 20 endpoints, difference -0.1 to +0.3 ps, worst sign-off 0.0801 ns, worst ours 0.0802 ns
   timing correlation PASS

The test passed on revision A's reports, and on revision B's when run directly:

.. code-block:: text

   reports as built: exit 0: timing correlation PASS
   one endpoint 30 ps worse: exit 1: timing correlation FAIL (1 endpoints over 20 ps)
   test_correlation PASS

==========================  ==============================  ==========================
Endpoints (func)            Before, run 15's factors        After, the sign-off's
==========================  ==============================  ==========================
setup, slow corner          -0.8 to +30.0 ps (12 over)      -2.0 to +0.5 ps
hold, fast corner           -13.9 to +6.3 ps                -0.1 to +0.3 ps
revision B, setup           -0.8 to +30.3 ps (13 over)      -2.0 to +0.5 ps
revision B, hold            -13.9 to +6.3 ps                -0.1 to +0.3 ps
our worst setup slack, A    1.0438 ns                       1.0132 ns
OpenROAD, setup, A          -1.4 to +31.3 ps (12 over)      0.0 to 0.0 ps
OpenROAD, hold, A           -13.9 to +6.5 ps                0.0 to 0.0 ps
verdict                     FAIL                            PASS
==========================  ==============================  ==========================

Both timers now pick the same 20 worst endpoints on each side, where run 15 compared 23. What is
left (at most 2.0 ps, at ``u_pruner.ahead_q[20]``) lies between our timer and the sign-off's
on identical inputs, since OpenROAD's timer on the new SPEF (``make
timing-correlation-openroad``, revision A only) reads every endpoint as the sign-off does.

Not run
-------

- ``make views``, ``make revb-views``, ``make timing-reports``, ``make ir-reports`` and
  ``make clock-tree`` were not run. The hand-off views, reports and clock-tree tables of release
  1.1 (run 15) still come from the old factors, and are built again on the next layout.
- No output port is among the 20 worst endpoints of either timer on this layout, so the
  output-port residual of run 13 was not measured here.
- The correlation covers func mode, setup at the slow corner and hold at the fast corner only.
- The sign-off was not run again. Its figures are run 15's, and they do not depend on our SPEF.
- The correlation has not yet run inside ``make signoff`` with the new factors.
