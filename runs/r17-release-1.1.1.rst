Run 17: release 1.1.1, the filled masks
=======================================

Release 1.1 signs off on both revisions, but its GDS had no fill, no run had
held it to the kit's density rules, and the kit's extra rules had run on
release 1.0's layouts only. This run adds a fill stage to both revisions,
judges the filled GDS with the density rules, runs the release bars, and
closes three smaller items (the open list's own row, revision B's power goal,
and a prune and a pass start in the same cycle). Release 1.1's cells are
untouched: no cell was added, removed, moved or resized.

Fill
----

The fill stage (``flow/fill.tcl``) runs after the ECO route of revision A and
writes the database that the final stage reads. Metal fill comes from the
OpenROAD command ``density_fill`` with our rules (``flow/settings/fill.json``),
Activ fill from ``flow/fill_front.py`` into the merged GDS. Revision B's ECO
takes out revision A's metal fill before its rerouting, fills its own metal
afterwards with the same procedure (``flow/metal_fill.tcl``) and copies
revision A's Activ fill into its GDS.

Three trials decided the settings, each judged on the fill's density and on
the router's extraction, which sees the fill:

- The platform's sizes (2 by 5 um at 1.2 um spacing) left every metal layer
  but the TopMetal ones under 35% (Metal2 24.8%). At the kit's fill spacing
  of 0.42 um with bars and squares down to 1 um, all reached 35%, Metal2 at
  36.4%.
- The fill command ignores obstructions, so the first keep-outs did nothing.
  They are now drawn as wires of a temporary special net, which the fill keeps
  its spacing from.
- Fill beside a long wire raised its capacitance by a third. A hold delay
  cell into S0's ``A_DIN[2]`` went from 0.49 to 0.64 ns of slew at the slow
  corner, against the SRAM pin's 0.595 ns. Keeping the fill off every SRAM
  input net on three layers fixed that but took Metal2 down to 32.9%. The
  stage now keeps 1 um beside the long wires (over 20 um) of all 2,791 SRAM
  input nets, and stays off the layers above and below only for the 16 nets
  whose slew is over 60% of the limit before fill (0.402 ns at that pin
  after fill). Metal2 ends at 35.3%.

Metal2 has the least room. A trial gap filler of our own (not kept) that
tried 1 um squares on shifted lattices found no further room in the logic, so
the fill command had already taken the gaps between the logic's pin stubs.

Densities of revision A, drawn and fill together over the whole die, with the
lowest and highest 800 um window at a 400 um step (``scripts/density_report.py``
on the GDS before and after, which takes the windows as the kit's deck does):

=========  ===================  ===================  ==================
Layer      Before fill          After fill           Kit's limits,
           (die, windows)       (die, windows)       die and window
=========  ===================  ===================  ==================
Activ      32.1%, 29.5 to 38.6  39.5%, 37.8 to 40.9  35-55%, 25-65%
GatPoly    18.2%, 16.8 to 21.7  18.2%, no fill       at least 15%
Metal1     29.6%, 28.1 to 32.9  44.1%, 40.5 to 46.4  35-60%, 25-75%
Metal2     16.8%, 12.1 to 21.3  35.3%, 27.1 to 37.5  35-60%, 25-75%
Metal3     20.2%, 14.7 to 24.9  37.5%, 29.1 to 40.8  35-60%, 25-75%
Metal4     20.0%, 13.2 to 25.9  42.9%, 29.4 to 47.9  35-60%, 25-75%
Metal5     11.5%, 5.9 to 14.4   40.3%, 34.5 to 46.4  35-60%, 25-75%
TopMetal1  7.8%, 7.7 to 8.3     30.1%, 24.5 to 38.5  25-70%, die only
TopMetal2  10.5%, 10.4 to 11.0  32.6%, 27.2 to 41.4  25-70%, die only
=========  ===================  ===================  ==================

Before fill, the block broke the global rule on every layer but GatPoly and
the window rule on Metal2 to Metal5. The deck itself reports only the windows
that break a rule, so the lowest and highest windows are our script's.

Timing, power and IR with fill
------------------------------

The sign-off's extraction does not read the fill: its typical SPEF of the
filled layout equals release 1.1's line for line (``diff`` after the date
line), so its setup, hold, power and IR figures are those of release 1.1. The
hand-off SPEF is the same file. The router's own extraction sees the fill as
grounded metal, which bounds its effect from above. The table gives its worst
slack over both corners on release 1.1's final databases and on those of the
working build of c2f8f5a, whose DEFs equal the release run's byte for byte;
the final stage's own report (``build/rmdec/final/final.log``) prints the same
figures to two digits (0.96 and 0.06 ns before, 0.91 and 0.07 ns after, the latter in the release run too):

========================  ==========  ==========  ==========  ==========
Figure (router's timer)   A before    A after     B before    B after
========================  ==========  ==========  ==========  ==========
Setup, slow corner        0.958 ns    0.914 ns    0.958 ns    0.915 ns
Hold, fast corner         0.059 ns    0.071 ns    0.059 ns    0.071 ns
Slew or capacitance miss  none        none        none        none
========================  ==========  ==========  ==========  ==========

Power with the fill's capacitance was not measured: the sign-off's power
check reads its own extraction, which leaves the fill out. The fill is
floating and joins no supply, so the static IR drop of the grid does not
change.

Release run
-----------

A clean clone of c2f8f5a ran ``make signoff SIGNOFF_FLAGS=--release`` in 2 h 27 min. It
rebuilt both layouts (the final DEFs equal those of the working build, byte
for byte) and ran the sign-off's release bars on both configurations, then
every own check to its end. The release bars leave out the kit's extra rules
at this size, and the density rules ran in the drc check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3327 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 3804 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rmdec_revb: 31 passed; not applicable: rebuilt, levels, faults

The drc check ran 590 of the kit's rules with the density rules and found no
marker on either revision. Its density log gives the same global figures as
our script (revision A: Metal2 35.33%, Activ 39.45%, TopMetal1 30.07%;
revision B: Metal2 35.32%, Metal3 37.47%, Metal5 40.26%, the rest within
0.03 points of A). Revision B's power goal reads 51.725 mW (at most 56.3). The
record check compares every main figure with release 1.1's record and passes,
since the sign-off's extraction leaves the fill out.

Every own check then ran to its end. All passed but the XOR's own test:

.. code-block:: text

   pass  xcheck, xcheck-netlist, test-xcheck-netlist, revb-xcheck
   pass  check-final, scan-shift, test-scan-shift, revb-scan-shift
   pass  check-floorplan, test-floorplan-check
   pass  equivalence-final, revb-equivalence (four proofs EQUIVALENT)
   pass  xor (XOR PASS: every compared base layer is the same)
   FAIL  test-xor (9 passed, 2 failed: no free spot for (8, 0))
   pass  test-stage-mem-assert
   pass  timing-correlation (setup -2.0 to +0.5 ps, hold -0.1 to +0.3 ps)
   pass  test-timing-correlation
   pass  revb-timing-correlation (setup -2.0 to +0.5 ps, hold -0.1 to +0.3 ps)

The XOR test's two fill cases failed in their own helper, which looked for a
free spot to place one known fill square a layer and found none on Metal1 of
the filled piece. The CI dry run of a5a091f had shown the same. Commit 130ba21
clears the piece's own fill before the known squares go in. It changes the
test alone, and in the same clone at 130ba21 ``make test-xor`` passed, 11 of
11, with no stage rebuilt. Commit 130ba21 is release 1.1.1; the commits after
it add records and documents only.

A CI dry run of 130ba21 (``.ci/run`` in a clean clone, empty HOME) passed in
40 min 26 s.


The kit's extra rules
---------------------

Both extra-rule runs were started in this session beside other work, since
the fill did not exist at its start: revision A's (``signoff/rmdec_extra.toml``,
``--only drc``, its own ``--out``) at 23:16 and revision B's at 23:19. In this
version the sign-off splits the extra rules into five KLayout parts that run
together, which took about 20 GB for revision A alone (five parts of 1.7 to
5.1 GB and a 5.5 GB sign-off process), against 7.4 GB for one process in run
13. Both runs together with the release run would not fit in 47 GB:
revision B's run was stopped at 23:45 to let the release run start, and
revision A's was stopped by our memory guard at 00:17, after 61 minutes, when
the release run's own DRC left no memory. Neither reported a result, so the
kit's extra rules on release 1.1.1's masks are open. Run 13 needed about three
hours a revision, so they need a session of their own, started at its
beginning with nothing beside them.

Smaller items
-------------

- Open list. A row of our own checks takes a key without a colon, so
  ``own:timing_correlation`` would have become ``timing_correlation``. The
  timer correlation now passes (run 16), so that row is gone. ``tb/pending``
  holds two rows, ``rmdec_extra:drc`` and ``rmdec_revb_extra:drc``, for the
  extra-rule runs that have no result (below).
  ``make signoff`` runs every own check to its end and counts a failing one as
  open only where ``tb/pending`` lists it under its target's name with
  underscores. The routed-layout check reads its rows as ``final_<figure>``.
- Revision B's power goal. ``signoff/rmdec_revb.toml`` gains the goal of at
  most 56.3 mW that revision A's configuration has.
- A prune and a pass start in the same cycle. The stage memory takes the prune
  and ignores the pass start. The interface's table of requests that meet now
  says so. A check bound into the stage memory from ``tb/rmdec_stage_mem_checks.sv``
  stops a bench run in which both come, and ``make test-stage-mem-assert`` sees
  it stop both simulators on a copy whose sequencer issues both. The sign-off
  refuses a bench that reaches inside the design (``bench/inside`` in its
  design check), so the check is in the bench list of our own simulations
  (``tb/rmdec.f``, ``make sim``) and not in ``design.json``: the sign-off's
  bench runs do not carry it. The stage memory's unit bench adds a directed
  case and random collisions (69 in its run), and kills two new mutants.

Not run
-------

- The kit's extra rules on either revision (above).
- The power that the fill's capacitance adds. The sign-off's power check reads
  its own extraction, which leaves the fill out.
- Our density script on revision B's GDS (stopped for memory). Revision B's
  global densities are those of the sign-off's density log above, and its
  metal fill differs from revision A's only near the 179 rerouted nets.
- The kit's cell models of revision 0.1.4 on revision B's filled layout
  (revision A: 0.877 ns setup, 0.061 ns hold).
