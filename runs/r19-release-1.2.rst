Run 19: release 1.2, the new base signed off at both grades
===========================================================

Run 19 makes release 1.2 from the new base of run 18: one layout per
revision, judged on the 125 MHz limits and on the locked 150 MHz limits. It
writes the new base's record, runs ``make signoff`` with the release bars
from a clean clone, and runs the kit's extra DRC rules on the new base's
masks. No layout file changed: every figure here is of the layout that
commit ad80ed6 builds (run 18). All runs are on this machine with the tools
of ``tools/README.rst`` and signoff 1.6d.

Commits
-------

- a56a25c: ``design.json`` and ``design_revb.json`` name the SDC that the
  flow builds on, ``constraints/rmdec_func_150.sdc`` (they still named the
  125 MHz file after run 18). The sign-off's lock and design checks pass on
  every configuration after it; the sdc check of the 125 MHz configurations
  now notes that the flow's SDC is the other grade's file, as the 150 MHz
  configurations noted before.
- 3aa2aa3: ``make signoff`` takes ``SIGNOFF_JOBS`` (configurations side by
  side, default 1) and ``SIGNOFF_CORES`` (the sign-off's ``-j``), and writes
  each run's output to ``build/signoff_logs/NAME.log``, printed when the run
  ends. A failing run still fails the target: on a stand-in command with one
  of four runs failing, the loop gave status 1.
- eca321c: the record (below).

The record
----------

``runs/signoff.csv`` held release 1.1.1's figures for the 125 MHz
configurations and none for the 150 MHz ones. Each configuration ran
``signoff run ... --record --only bench,size,placement,routing,timing,power,record``
with ``-j 6`` and its own ``--out`` on the working build of the new base
(the build that ad80ed6 made in run 18), which writes the figures of the
checks that it runs:

==================  ==========  ===========  ===========  =========  ===========
Configuration       Run time    Setup, ns    Hold, ns     Power, mW  Verdict
==================  ==========  ===========  ===========  =========  ===========
rmdec               30 min      +0.791       +0.079       52.27      PARTIAL,
                                                                     13 passed
rmdec_150           29 min      +0.134       +0.079       62.50      PARTIAL,
                                                                     13 passed
rmdec_revb          28 min      +0.791       +0.079       52.27      PARTIAL,
                                                                     13 passed
rmdec_revb_150      27 min      +0.134       +0.079       62.49      PARTIAL,
                                                                     13 passed
==================  ==========  ===========  ===========  =========  ===========

Each run's record check reads ``N/A  record  14 figures were written to
runs/signoff.csv, not compared``. The 125 MHz configurations'
``max_delays_ns`` is 14.666: the figure adds the longest ``set_max_delay``
of each mode, 8.0 ns in the 125 MHz functional SDC and 6.666 ns in the shift
SDC that both grades share. Four runs side by side left 2 GB of memory at
08:50 (the routing check's tiles take 4 to 6 GB each), so revision B's
150 MHz run was stopped at 08:52 and started again from its start at 08:57;
its figures are those of the run that ended.

The release run
---------------

A clean clone of main built both revisions at b8b6be4 (``make final revb-rtl
revb-synth revb-eco THREADS=8``, empty HOME, 12 min 33 s, largest process
6.3 GB). Its final DEFs equal those of the working build of run 18, byte for
byte (revision A ``f7532b6f...``, revision B ``3e89cfe0...``), and its GDS
files equal the working build's by ``strmcmp``. The clone was then fast-forwarded to eca321c,
whose changes touch no input of a stage (the flow's SDC entry in
``design.json``, which no stage reads; the Makefile's sign-off target; the
record), and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=1 SIGNOFF_CORES=14
THREADS=8`` ran in it with an empty HOME. Every stage was up to date, so the
target went straight to the four configurations, one after the other, and
then to every own check.

A first start of the release run at 09:24 ended at 09:42, 18 minutes in, with
no verdict: our memory guard, which stopped every process in the working
folder when less than 4 GB was left (the release run beside an extra-rule
run), also stopped our session's shell, which stood in that folder, and the
release run, started from that shell, ended with it. The guard was then narrowed to the extra-rule run
alone, and the release run was started again at 09:43 from its start, in a
session of its own; the figures below are those of that run.

The sign-off's verdicts, each configuration's run in
``build/signoff_logs/NAME.log`` (excerpts; every check passed):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3320 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3758 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 4031 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 3762 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_revb_150: 31 passed; not applicable: rebuilt, levels, faults

=====================  ==============  ==============  ==============  ==============
Figure                 rmdec           rmdec_150       rmdec_revb      rmdec_revb_150
=====================  ==============  ==============  ==============  ==============
Setup, slow corner     +0.791 ns       +0.134 ns       +0.791 ns       +0.134 ns
Hold, fast corner      +0.079 ns       +0.079 ns       +0.079 ns       +0.079 ns
Shift setup, slow      +1.461 ns       +1.461 ns       +1.461 ns       +1.461 ns
Power, bench workload  52.27 mW        62.50 mW        52.27 mW        62.49 mW
IR, VDD / VSS          0.641 / 0.713   0.769 / 0.715   0.641 / 0.732   0.769 / 0.735
                       mV              mV              mV              mV
Clock slew, typical    71.3 ps         71.3 ps         71.3 ps         71.3 ps
DRC time (590 rules    55 min          63 min          67 min          63 min
and density)
Whole run              56 min          63 min          68 min          63 min
=====================  ==============  ==============  ==============  ==============

The record check compared 16 figures of each configuration with
``runs/signoff.csv`` and passed. The 150 MHz runs hold the workload at
6.666 ns (``period/clk`` item of the power check) and the power goal at most
67.5 mW. The mutant check's survivors are the four listed in the README (12
and 105 killed by the unit benches, 14 and 107 that no port shows). The rtl
check is not a full proof: 94 of 56,466 compare points of revision A (91 of
56,475 of revision B) rest on 20,000 random cycles.

Every own check then ran to its end:

.. code-block:: text

   pass  xcheck, xcheck-netlist, test-xcheck-netlist, revb-xcheck
   pass  check-final (router violations 0, setup 0.11 ns, hold 0.09 ns, ...)
   pass  scan-shift, test-scan-shift, revb-scan-shift
   pass  check-floorplan, test-floorplan-check
   pass  equivalence-final, revb-equivalence (four proofs EQUIVALENT)
   pass  xor, test-xor
   pass  test-stage-mem-assert
   pass  timing-correlation (setup +0.3 to +0.6 ps, hold +0.0 to +0.3 ps)
   pass  test-timing-correlation
   pass  revb-timing-correlation (setup +0.3 to +0.6 ps, hold +0.0 to +0.3 ps)

The timer correlation compares our timer with the release run's own timing
folders (``build/signoff/rmdec/timing/func`` and revision B's) at 125 MHz.
``make signoff`` ended with exit 0 at 14:16:53, 4 h 33 min after the
release run's start (largest process 21.8 GB). The same own checks had also run in the working build
of main beside the release run (the same layouts), against the record runs'
timing folders, and passed there too.

The kit's extra rules
---------------------

The kit's extra rules were meant to run on release 1.2's masks beside the
release run (``signoff/rmdec_extra.toml``, ``--only drc``, its own
``--out``). A whole sign-off run took about 35 GB at its peak, read from the
free memory, and an extra-rule run about 20 GB (run 18), so they did not fit
together in 47 GB:

- Revision A, started at about 08:58 beside the record runs: stopped by the
  guard at 09:42:57 with 3 GB left, about 45 minutes in.
- Revision A again at 10:07 with ``-j 2`` (two KLayout parts at a time):
  stopped by the guard at 10:15:19 with 4 GB left.
- Revision B: not started.

Neither run reported a result, so both stand in ``tb/pending``
(``rmdec_extra:drc``, ``rmdec_revb_extra:drc``) and need a session of their
own, started at its beginning with nothing beside them, as in run 18.

Other work
----------

- Revision B's views and reports were built from the new base (``make
  revb-views revb-reports`` and again with ``GRADE=150``): LEF, netlists,
  Liberty at three corners with the read-back passing (``views: PASS``), the
  SDC of each grade and mode, SPEF, timing reports of both grades, the IR
  report and the clock-tree tables of both grades. With ``REPORTS`` given on
  the command line, ``GRADE=150`` found the 125 MHz reports up to date and
  wrote none; commit 6333611 gives revision B's 150 MHz reports their own
  folder, and they were then written.
- The kit's newer cell models on revision A's layout (``make timing-reports
  CELL_LIBRARY=kit``): +0.771 ns setup at the slow corner at 125 MHz, +0.114 ns
  at 150 MHz, +0.066 ns hold at the fast corner.
- The density of both revisions' GDS (``scripts/density_report.py``): every
  ruled layer within the kit's limits, Metal2 the closest (35.85% on A,
  35.84% on B, at least 35%).
- Releases 1.1.1 and 1.1 from clean clones of their commits (``make final
  revb-eco THREADS=4``, empty HOME): release 1.1.1's final DEFs of both
  revisions equal those of its release run (run 17) byte for byte, in 8 min
  19 s; release 1.1 built in 5 min 47 s, and its final DEF's components, nets
  and special nets equal release 1.1.1's before its fill (its ECO stage's
  DEF), which is what release 1.1.1 kept of it.
- A trial of the next step for the hold buffers (run 18), on a copy of the
  flow in a scratch folder, from release 1.2's placement: after the tree and
  the SRAM lead rounds, each stage bank whose clock pin lies 500 um or more
  from its tree net's driver (S0, S1, S2, S4, S7: 596 to 1,153 um) is driven
  through an sg13g2_buf_16 placed at that driver. The tree stage's hold repair
  then inserts 1,409 hold buffers (8 + 1,401, at 1,773 endpoints) against
  2,218 (17 + 2,201, at 2,604 endpoints) without the buffers. But the
  buffers take 0.17 to 0.39 ns of those banks' lead (S4 0.951 to 0.660 ns,
  S7 1.113 to 0.720 ns), below the 0.69 ns that the 512x64 read needs at
  150 MHz, and the stage ends 0.19 ns short of setup at 150 MHz on the
  placement estimate (+0.03 ns without them). The lead rounds would have to
  run again after the buffers, moving each buffer's input up the tree; that
  was not tried, and the trial changes nothing on main.
- The integration notes carry release 1.2's figures: our timer against the
  sign-off at both grades, the clock tree and slew tables, the density
  table, the reference-pin pessimism, the kit-model figures and revision B's
  differences.

A CI dry run of 6333611 (``.ci/run`` in a clean clone, empty HOME) passed in
45 min 20 s, beside the release run; its largest process took 6.4 GB. The
commits after 6333611 change documents and ``tb/pending`` only.

Not run
-------

- The kit's extra rules on release 1.2's masks (above).
- The fill's power and the fill's own effect on timing on release 1.2 (both
  measured on release 1.1.1 only).
- The SRAM clock buffers with the lead rounds run after them (above), and
  any layout beyond the tree stage with the buffers.
