Run 20: the core's copy of CODE and CI on revision B's ECO route
================================================================

Run 20 mends a fault of the RUN crossing that a fabric reset could reach,
makes CI judge revision B's ECO route, builds a new layout of revision A with
revision B on its spares, and signs both off again at both grades. All runs
are on this machine with the tools of ``tools/README.rst`` and signoff 1.6d.

The fault
---------

A fabric reset set CODE to its reset value 0xA03 while a rise of RUN was
still in the core's synchronizer, and the ingest took CODE at the rise of
its synchronized RUN, two to three ``clk`` edges later. The register block
passed ``code_r_q`` and ``code_m_q`` to the core with no held copy, on the
reasoning that CODE changes only while RUN and BUSY are 0, which a fabric
reset makes false. After a core reset with RUN at 1 the core reads RUN again
through the same synchronizer and met the same window.

The new bench (``make reset-run``, below) on the RTL of 8d86538, failing
cases of 4 ``clk`` phases each (257 beats taken and 6 words sent, an
RM(3,10) frame). Each row fails as often again with a source that stops
after the reset, where 16 beats are taken, no word is sent and BUSY is
still 1 after 8,400 cycles:

==========================================  ============  ============
``hresetn`` after the reference edge        8.0 ns        6.666 ns
==========================================  ============  ============
write, 0 edges, 4 ns after                  2             1
write, 1 edge (RUN 1 for 10 ns), at / 4 ns  4 / 4         4 / 4
write, 2 edges (RUN 1 for 20 ns), at edge   2             0
core reset, 2 edges after ``rst_n``, at/4   3 / 4         4 / 4
core reset, 3 edges, at / 4 ns              4 / 2         4 / 0
all cases (with the source-stops cases)     50 of 216     42 of 216
==========================================  ============  ============

Revision B's copy of that RTL failed 22 and 16 of 216.

The mend (a6699a7) gives the core a copy of CODE in the register block,
``code_r_run_q`` and ``code_m_run_q``, loaded at the ``hclk`` edge at which
``run_q`` rises and cleared by no reset. Its load is decided from two plain
registers, ``start_write_q`` (a CTRL write in its data phase) and
``start_ready_q`` (RUN, its hold and CODE allowing a start), which no reset
clears either, so a fabric reset reaches the load only through the fabric's
copy of BUSY, which it sets: it can stop a load but never make one, and no
two reset paths race. RUN goes to the core from ``run_send_q``, one cycle
after ``run_q``, so the copy has settled before the core can see the rise; a
reset that meets the rising edge itself holds ``run_send_q`` at 0 over the
next edge, since it lasts 8 cycles or more, and a torn copy is never sent.
RUN reaches the core 10 ns later than before. The locked bench passes every
run under both simulators, the revision B patches still apply with
``--fuzz=0``, and the sign-off's mutant check keeps the same survivors.

The bench
---------

``tb/rmdec_reset_run_tb.sv`` (57df9f1) stands beside the locked top-level
bench. Each case resets the block and starts ``clk`` at one of four phases to
``hclk``. It selects RM(1,6) and writes RUN = 1, or selects RM(0,6), decodes
two codewords and holds ``rst_n`` low for its minimum with RUN at 1. The
source offers frames in every cycle. ``hresetn`` falls for 8 ``hclk`` cycles
1 ps or 4 ns after each edge from the end of the write's address phase (or
the rise of ``rst_n``) to 8 edges later, and offsets 0 to 3 run again with a
source that stops at the end of the frame in progress: 216 cases. Every frame
must be 16 beats with at most one beat kept, every message one word with
``msg_last`` and the expected bits, BUSY must read 0 within 400 ``clk``
cycles, nothing may move for 100 cycles after, and CTRL and CODE must read
their reset values. On a6699a7 both revisions pass 216 of 216 at 8.0 and
6.666 ns under Verilator and the four-state simulator, in about a minute in
all.

The bench also showed a behaviour of revision B that the interface does not
settle: when the core sees RUN for exactly one ``clk`` cycle, revision B
takes one beat, keeps it as beat 0 of the next run and decodes nothing, where
revision A takes and decodes the frame. The LLR patch judges that beat by the
grant of the wrong cycle (``beat_run_q`` follows ``ready_run_q`` without the
delay that the take on ``ready_prev_q`` adds). It shows in 26 of 216 cases at
8 ns and 22 at 6.666 ns, and without any reset after a pipelined RUN = 1
write followed at once by RUN = 0. The bench allows it (at most one beat
kept); it is listed as open.

CI on revision B's ECO route
----------------------------

The ECO stage wrote the router's report, only reported antennas and the slack
through the spares, and no step read them. It now prints one summary line a
figure (router and antenna violations after the ECO's detailed route, worst
setup and hold at the slow and fast corners on extracted wires with revision
B's fill, worst setup and hold through the spares in use), and
``make check-revb-eco`` judges them as ``check-final`` judges revision A's
route (ef8306c). ``make test-check-revb-eco`` runs it on 14 doctored copies
of the log, each of which fails, and on the real log, which passes (15 of
15; the old checker passed none of them). Both run in ``make check`` and in
``make signoff``'s own checks.

The layout
----------

Synthesis on the 150 MHz grade's SDC gives 120,968 cells with 17,835
registers: the register block's 9 new registers, and 8 fewer pointer bits of
the stage memory (``ptr[23]`` of each of its 8 entries), which the RTL never
reads and which this synthesis drops where release 1.2's kept them (the
reset table names them unused). Equivalence of the final netlist with the
RTL holds (``make equivalence-final``, both proofs EQUIVALENT). The flow and
its settings are release 1.2's.

=============================  ===================  ===================
Figure                         Release 1.2          Run 20
=============================  ===================  ===================
Router's timer, 150 MHz        +0.11 / +0.09 ns     +0.14 / +0.09 ns
(setup slow / hold fast)
Hold buffers (tree stage +     2,616 (2,218 + 398)  1,889 (1,223 + 666)
routing)
Spares of revision B           77 used, 3,457 left  77 used, 3,497 left
Tie flag's spare flop          ``spare_183_9``      ``spare_74_9``
=============================  ===================  ===================

The first sign-off of this layout, ``signoff run signoff/rmdec_150.toml
--only timing,power,record`` at a6699a7, failed its parasitics check at all
three corners on one net of 153,296:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 827 s
           fail slow_1p08V_125C: 1 of 153296 loaded nets have no or partial parasitics (unrouted or open?): spare_199_lo

``spare_199_lo`` is a spare set's tie-low net. In the sign-off's SPEF it has
no resistor between the side of the tie cell (the nand, nor and inverter
spares) and the side fed through a Metal2 wire that meets three others over
a via (the mux, xor, a21oi and flop spares). The wires are whole in the DEF,
and the router's own extraction of the database reads the net whole; an
extraction of the DEF with the kit's rules and the sign-off's via
resistances, run in OpenROAD as the sign-off runs it, left 9 of its 20 pins
floating. The ECO stage now routes the net again beside the SRAM nets
(4d9b212); the same extraction of the new final DEF leaves no net partly
annotated, and the sign-off's parasitics check passed on every run after it.
The router's timer read the same slack after it. The first run's other
figures at 150 MHz: setup +0.227 ns, hold +0.086 ns, 62.82 mW.

Revision B maps onto 77 spares and reroutes 177 nets. The ECO stage's
summary: router violations 0, antenna violations 0, setup +0.139 ns (slow)
and +1.233 ns (fast), hold +0.248 ns (slow) and +0.094 ns (fast), through the
spares +0.908 ns setup and +0.170 ns hold. Its tie flag moved to
``spare_74_9``, so the revision B configurations name that flop in the
crossing that qualifies it (a126565).

A CI dry run of a126565 (``.ci/run`` in a clean clone, empty HOME, beside
the first release run) passed in 46 min 06 s, largest process 6.3 GB. Its
final DEFs equal the working build's byte for byte (revision A
``d3ff0359...``, revision B ``8a7879a7...``).

Release 1.2 built again from 8d86538 on this machine (its layout inputs are
eca321c's) gives a final DEF of ``4973aace...``, not run 19's
``f7532b6f...``, with the same tool versions and the same figures (120,961
synthesized cells, +0.11/+0.09 ns at the router, 2,616 hold buffers). Release
1.2's masks therefore cannot be rebuilt byte for byte here, and the kit's
extra rules were not run on that build.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=1 SIGNOFF_CORES=14
THREADS=8`` ran in the working tree at a126565 (empty HOME, every stage up
to date by content). Its first configuration passed every check but the
record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3318 s
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 2308, recorded as 2324 (within 0.02)
   SIGNOFF FAIL rmdec (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record holds that count exactly, and the other configurations would
have failed on it too, so the run was stopped 5 minutes into rmdec_150. A
``--record --only exceptions`` run of each configuration renewed the
exceptions check's figures (79da15a: 2308 for revision A, 2314 for revision
B), and each configuration then ran whole with the release bars (``signoff
run signoff/NAME.toml -j 14 --release``, empty HOME), one after the other in
the working tree, whose inputs are those of 79da15a (its changes since
a126565 are documents and the record, which was committed while rmdec_150
ran and which that run read at its end):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2891 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2979 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_revb_150: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 3189 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2999 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================  ==============  ==============  ==============  ==============
Figure                 rmdec           rmdec_150       rmdec_revb      rmdec_revb_150
=====================  ==============  ==============  ==============  ==============
Setup, slow corner     +0.929 ns       +0.227 ns       +0.929 ns       +0.227 ns
Hold, fast corner      +0.086 ns       +0.086 ns       +0.087 ns       +0.087 ns
Shift setup, slow      +1.512 ns       +1.512 ns       +1.512 ns       +1.512 ns
Power, bench workload  52.57 mW        62.82 mW        52.57 mW        62.81 mW
IR, VDD / VSS          0.792 / 0.709   0.888 / 0.713   0.800 / 0.713   0.888 / 0.717
                       mV              mV              mV              mV
Clock slew, typical    63.3 ps         63.3 ps         63.3 ps         63.3 ps
DRC time (590 rules    50 min          48 min          53 min          50 min
and density)
Whole run              50 min          49 min          54 min          50 min
=====================  ==============  ==============  ==============  ==============

Against release 1.2 (run 19) the setup slack is 0.14 ns better at 125 MHz
and 0.09 ns better at 150 MHz, hold 7 ps better and power 0.3 mW higher; the
record check compared every figure within its bound. The largest process of
a whole run was 23.3 GB.

The mutant check's survivors are those of release 1.2 (12, 14 and 105 in the
draw of each run; 12 and 105 killed by the unit benches, 14 shown by no
port). The rtl check is not a full proof: 99 of 56,469 compare points of
revision A rest on 20,000 random cycles.

Own checks. Every own check of ``make signoff`` ran in the CI dry run of
a126565 or in the working tree on the same layout files (the final DEFs are
the same by sha256), and passed: ``xcheck``, ``xcheck-netlist``,
``test-xcheck-netlist``, ``revb-xcheck``, ``check-final``,
``check-revb-eco``, ``test-check-revb-eco``, ``reset-run``,
``reset-run-revb``, ``scan-shift``, ``test-scan-shift``,
``revb-scan-shift``, ``check-floorplan``, ``test-floorplan-check``,
``equivalence-final``, ``revb-equivalence``, ``xor``, ``test-xor`` and
``test-stage-mem-assert`` in the CI dry run, and ``timing-correlation`` and
``test-timing-correlation`` in the working tree against the timing folder of
the first rmdec run (setup -0.3 to +0.1 ps and hold +0.0 to +0.3 ps at the
20 worst endpoints). ``revb-timing-correlation`` passed against the
rmdec_revb run's timing folder: setup within 0.3 ps at the flops and hold
+0.0 to +0.3 ps, with our timer 178 ps pessimistic at the ``llr_ready``
port, its known reference-pin output pessimism (149 ps on release 1.2).

The kit's extra rules
---------------------

Three attempts of ``signoff run signoff/rmdec_extra.toml --only drc`` on
revision A's masks, beside the sign-off runs, were stopped by our memory
guard: at 02:00 with 6.5 GB left (beside the first release run and the CI
dry run), at 02:50 with 4.8 GB (beside rmdec_150 and two record runs) and at
03:17 with 2.7 GB (beside rmdec_150 alone, one core). A whole run peaks near
40 GB of the 47 GB with the extra rules beside it, so they need a session of
their own: about two hours for each revision. They stay in ``tb/pending``
for run 20's masks.

Not run
-------

- The kit's extra rules on run 20's masks (above).
- The hand-off views and reports (``make views``, ``timing-reports``,
  ``ir-reports``, ``clock-tree``, ``revb-views``, ``revb-reports``,
  ``views-readback``) were not rebuilt on run 20's layout, so the integration
  notes' figures remain release 1.2's.
- A clean-clone release run: the whole runs used the working tree, whose
  final DEFs equal the CI dry run's clean clone byte for byte.
- Revision B's behaviour when the core sees RUN for one ``clk`` cycle (above)
  was not changed; it needs a decision on the interface first.
