Run 21: revision B's grant of the take, the report script's reference register and release 1.3
==============================================================================================

Run 21 mends revision B's judgement of the first beat of a short run (design
review finding S7), finds why our timing reports read the LLR capture path
apart from the sign-off, corrects the interface's bound on BUSY after the
last message word, and signs off both revisions from a clean clone. Revision
A's layout is run 20's; revision B is rebuilt on it. All runs are on this
machine with the tools of ``tools/README.rst`` and signoff 1.6d.

Revision B's grant of the take
------------------------------

Revision B takes a beat at edge k+1 on ``llr_ready`` of cycle k-1
(``ready_prev_q``), and that ready was raised by RUN as the core saw it in
cycle k-2. Whether a beat at a frame boundary starts a frame is decided by
``beat_run_q``, which followed ``ready_run_q`` as in revision A and so
carried RUN of cycle k-1, one cycle too late. When the core saw RUN for a
single ``clk`` cycle, the one beat that its ready admitted was taken after
RUN had fallen, judged as the beat that follows a stopped frame, and kept as
beat 0 of the next run: no frame was decoded, and the source could not
finish the frame it had begun, where revision A takes and decodes it. Run 20
had found it with the reset-run bench and listed it as open.

The LLR patch (d6a95b7) delays the grant once more: ``ready_run_prev_q``
follows ``ready_run_q`` and ``beat_run_q`` follows ``ready_run_prev_q``. In
the gate list this is one spare flop, ``spare_138_9`` on the same core-reset
tree and ``clk`` leaf, between the output of ``ready_run_q`` and the D input
of ``beat_run_q``. The ECO stage on run 20's layout:

==================================  ==============  ==============
Figure                              run 20          run 21
==================================  ==============  ==============
Spares used / left                  77 / 3,497      78 / 3,496
Nets rerouted                       177             181
Router / antenna violations         0 / 0           0 / 0
Setup, slow, 150 MHz SDC            +0.139 ns       +0.139 ns
Hold, fast                          +0.094 ns       +0.094 ns
Through the spares, setup / hold    +0.908 / 0.170  +0.901 / 0.146
==================================  ==============  ==============

The new flop's output keeps 0.146 ns of hold at the fast corner. Both
equivalence proofs of revision B passed (EQUIVALENT), the reset check passed
with one new row in its register table (``u_ingest.ready_run_prev_q`` on
``spare_138_9``), the scan shift passed (18,181 flops in 16 chains), the
base-layer XOR stayed empty and the ECO route check passed with its test.

The bench (8dce833) now fails a case in which a single beat is kept with no
frame before it, and runs a new kind of case with RUN set for one
``hclk`` cycle (pipelined writes of RUN = 1 and RUN = 0) or two, no reset,
frames offered back to back, expecting exactly one frame taken and decoded,
at most one more beat kept, and COUNT equal to the messages, at 16 ``clk``
phases each. 248 cases a period:

==========================================  ============  ============
Failing cases (both simulators alike)       8.0 ns        6.666 ns
==========================================  ============  ============
revision A                                  0 of 248      0 of 248
revision B, run 20's LLR patch              38 of 248     30 of 248
- of them, RUN for one ``hclk`` cycle       12 of 16      8 of 16
revision B, d6a95b7                         0 of 248      0 of 248
==========================================  ============  ============

Every failing short run is a phase at which the core saw RUN for exactly one
``clk`` cycle: 1 beat taken, 0 words. The other failures are the write and
core-reset cases that run 20 had only noted. The COUNT check was seen to fail
on a copy whose COUNT never increments (all 32 short runs).

The report script's reference register
--------------------------------------

The functional SDC counts the port budgets from the register at the mean
clock arrival (``at_mean_arrival``), which it finds when it is read. The
sign-off reads the SPEF first; ``scripts/report_timing.tcl`` sourced the SDC
first, so the mean was taken on unloaded wires and another reference register
was chosen. That was the cause of the open difference on the LLR capture
path. After 7fa8586 the script reads the parasitics first:

====================================  ============  ============  ============
Worst setup, slow corner (ns)         ours before   ours after    sign-off
====================================  ============  ============  ============
release 1.2, 125 MHz                  0.803         -             0.791
run 20's layout, 125 MHz              0.882         0.929         0.929
run 20's layout, 150 MHz              -             0.226         0.227
====================================  ============  ============  ============

The worst path is the sign-off's (``llr_data[5]`` to
``u_ingest.g_entry[1].entry_q[5]``). The timer correlation, the views and
the clock-tree tables already read the SPEF first. Output ports with a
reference pin keep our timer's known pessimism (159 ps at ``llr_ready``,
68 ps at ``msg_data[0]``).

BUSY after the last message word
--------------------------------

The interface gave BUSY at 0 in a read at least 5 ``hclk`` cycles after the
last message word, which counted the message unit alone. The sequencer
climbs the tree after the last prune for m - L levels (L the last leaf's
level), while the message unit sends W words, so ``seq_busy`` falls
(m - L) - W ``clk`` cycles after the last word: 6 for RM(2,10), at most 5
for every other code, independent of LEAF_ENGINES. With ``busy_q`` and the
synchronizer with its settling cycle the bound is 8 ``hclk`` cycles at
125 MHz and 7 at 150 MHz; the interface now gives 8 (9f71fb0). A throwaway
Verilator probe, not committed, read STATUS in every ``hclk`` cycle for all
20 codes, LEAF_ENGINES 1 to 4, 40 phases at each grade on both revisions:
``seq_busy`` fell exactly (m - L) - W cycles after the last word in every
case, and the first read of BUSY = 0 began at most 7 and 6 whole cycles
after the first ``hclk`` edge after it (the simulator has no metastability).
The other three latencies of that section were measured by the same probe
and hold.

Hand-off views and reports
--------------------------

The views, readback, clock-tree tables and timing and IR reports of both
revisions were built on run 20's layout and run 21's revision B, and the
integration notes give their figures (9e80dd2).

The release run
---------------

A clean clone of main at 7fa8586 ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=1 SIGNOFF_CORES=14 THREADS=8`` with an empty HOME from 08:12.
It built both revisions in 6 minutes; the final DEFs equal the
working build's and those of the CI dry run of 8dce833, byte for byte
(revision A ``d3ff0359...``, revision B ``f40cad17...``). The sign-off's
verdicts:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3061 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2890 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 2316, recorded as 2314 (within 0.02)
   SIGNOFF FAIL rmdec_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The lock check was not applicable in revision A's runs: the clone stood
where no lock folder was beside it. A link to it was made before revision
B's runs, which compared the lock, and ``signoff run NAME --only lock`` on
the same clone passed for ``rmdec`` and ``rmdec_150`` (3 of 3 items each).

Revision B at 125 MHz passed every check but the record, which held run 20's
count of excepted endpoints (2314); revision B of run 21, with the new flop
of S7, has 2316 (which two endpoints was not analysed). A run of the
exceptions and record checks on run 21's revision B in the working tree had
shown the 2316 at 08:34, while the release run was on revision A, and its
result was not read in time to renew the record before revision B's runs
began at 10:08; that cost revision B's first whole runs. The release run was stopped during
revision B's 150 MHz run, whose record would have failed the same way.
A ``--release --record`` run is refused by the sign-off ("CI and releases
compare figures with the record; write it in a run of your own"), so the
record of both revision B configurations was renewed by
``signoff run NAME --record --only exceptions`` in the working tree
(ac62187), the clone was fast-forwarded to that commit, whose
changes touch no input of a stage, and revision B's two configurations ran
whole again with the release bars:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 3012 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_revb_150: 31 passed; not applicable: rebuilt, levels, faults

Every own check of ``make signoff`` ran to its end in the same clone, in the
loop that ``make signoff`` runs (``revb-timing-correlation`` against revision
B's first whole run at 125 MHz, whose timing is the same layout's):

.. code-block:: text

   pass  xcheck, xcheck-netlist, test-xcheck-netlist, revb-xcheck
   pass  check-final, check-revb-eco, test-check-revb-eco
   pass  reset-run, reset-run-revb (248 of 248 cases each, both simulators, both periods)
   pass  scan-shift, test-scan-shift, revb-scan-shift
   pass  check-floorplan, test-floorplan-check
   pass  equivalence-final, revb-equivalence (four proofs EQUIVALENT)
   pass  xor, test-xor
   pass  test-stage-mem-assert
   pass  timing-correlation (setup -0.3 to +0.1 ps, hold +0.0 to +0.3 ps)
   pass  test-timing-correlation
   pass  revb-timing-correlation (setup -0.3 to +0.1 ps but llr_ready, listed as a
         residual at 177.9 ps; hold +0.0 to +0.3 ps)
   own checks exit 0 (17 min 05 s)

Figures
-------

=====================  ==============  ==============  ==============  ==============
Figure                 rmdec           rmdec_150       rmdec_revb      rmdec_revb_150
=====================  ==============  ==============  ==============  ==============
Setup, slow corner     +0.929 ns       +0.227 ns       +0.929 ns       +0.227 ns
Hold, fast corner      +0.086 ns       +0.086 ns       +0.087 ns       +0.087 ns
Shift setup, slow      +1.512 ns       +1.512 ns       +1.512 ns       +1.512 ns
Power, bench workload  52.57 mW        62.82 mW        52.57 mW        62.81 mW
IR, VDD / VSS (mV)     0.792 / 0.709   0.888 / 0.713   0.799 / 0.713   0.888 / 0.717
Clock slew, typical    63.3 ps         63.3 ps         63.3 ps         63.3 ps
DRC time (590 rules    51 min          48 min          50 min          51 min
and density)
Whole run              52 min          49 min          51 min          51 min
=====================  ==============  ==============  ==============  ==============

Revision A's figures equal run 20's working-tree runs. Revision B's equal
run 20's revision B within 1 ps of slack and 0.01 mW; its sign-off counts
120,763 synthesized cells, 212 nets with changed wires and no cell added,
removed, moved or resized, and ``llr_ready`` keeps 1.104 ns of setup at the
slow corner at 125 MHz (revision A 1.248 ns). The mutant check's survivors
are those of run 20 (12, 14, 105 and 107, two of them killed by the unit
benches). The rtl check is not a full proof: 89 of 56,481 compare points of
revision B rest on 20,000 random cycles.

What was not run
----------------

- The kit's extra DRC rules on release 1.3's masks: both runs were started
  at the session's start and stopped after 31 and 11 minutes to give the
  memory to the release run (a whole sign-off run took up to 37 GB of the
  machine's 47 GB); they are open in ``tb/pending``.
- The fill's power, the hold-buffer trial of run 19 on this layout, and the
  other open items of the README's Status, as before.
