Runs
====

Stage reached, slack at the slow corner (setup) and the fast corner (hold) in
ns, overflow, router violations and the standard-cell area. Each run that
decided something has its own record beside this table.

===  ===========================  ==========  =======  =====  ==========  ======  =====================  ==========
Run  What                         Stage       WNS      TNS    Hold WNS    Over-   Router violations      Std-cell
                                                                          flow                           area mm2
===  ===========================  ==========  =======  =====  ==========  ======  =====================  ==========
01   first synthesis, 3 engines   synthesis   -1.89    -925   -           -       -                      1.86
     (ideal clocks, no repair)
T1   trial placement, RTL         placement   -0.18    -0.60  -0.49       -       -                      2.12
     snapshot before run 02
02   throughput fix               bench       -        -      -           -       -                      -
03   synthesis reading fix        bench       -        -      -           -       -                      -
04   first routed layout          GDS         +0.37    0.00   +0.03       0       0                      2.26
05   first whole sign-off, run    sign-off    pass     -      pass        -       0                      2.26
     04's layout (DRC clean)
06   tie cells, port buffers,     GDS         +0.72    0.00   +0.05       0       0                      2.47
     rows at column pin edges
07   whole sign-off, run 06's     sign-off    +0.75    0.00   +0.06       0       0 (sign-off DRC: 1)    2.47
     flow (fill tied)
08   whole sign-off after the     sign-off    +0.75    0.00   +0.06       0       0 (sign-off DRC: 0)    2.47
     Metal1 ECO stage
09   shared tie cells (trial,     GDS         +0.68    0.00   +0.04       0       1                      2.37
     run 08's spare sets)
10   revision A base: shared      sign-off    +0.81    0.00   +0.07       0       0 (sign-off DRC: 0)    2.38
     ties, revision B spares,
     flow fixes (release PASS)
11   revision B by ECO on run 10  sign-off    pass     -      pass        0       0                      2.38
     (electrical, gatesim fail)
12   release 1.0: revision A      sign-off    +0.81    0.00   +0.07       0       0 (sign-off DRC: 0)    2.38
     (run 10's layout rebuilt)    (both)
     and revision B (ECO fixed)
13   release 1.0.1: extra DRC     sign-off    +0.81    0.00   +0.07       0       0 (extra rules: 0)     2.38
     rules, timer correlation,    (both)
     reset check (same layouts)
14   power analysis of release    analysis    -        -      -           -       -                      -
     1.0 (no layout change)
15   release 1.1: per-bank SRAM   sign-off    +1.01    0.00   +0.08       0       0 (sign-off DRC: 0)    2.42
     enables, 15 clock gates,     (both)
     held core (51.72 mW)
16   timer correlation: SPEF      analysis    -        -      -           -       -                      -
     corner factors (no layout
     change)
17   release 1.1.1: fill and      sign-off    +1.01    0.00   +0.08       0       0 (sign-off DRC: 0)    2.42
     density rules on release     (both)
     1.1's cells
18   new base for both grades:    sign-off    +0.134   0.00   +0.079      0       0 (sign-off DRC: 0)    2.47
     150 MHz SDC, SRAM lead,      checks at   (150)
     gate-run scan chains, slew   both        +0.791
     cap, shift-mode repair       grades      (125)
19   release 1.2: run 18's base   sign-off    +0.134   0.00   +0.079      0       0 (sign-off DRC: 0)    2.47
     signed off at both grades    (four       (150)
     (record, release bars)       configs)    +0.791
                                              (125)
20   the core's copy of CODE; a   sign-off    +0.227   0.00   +0.086      0       0 (sign-off DRC: 0)    2.46
     new layout of both           (four       (150)
     revisions (release bars)     configs)    +0.929
                                              (125)
21   release 1.3: revision B's    sign-off    +0.227   0.00   +0.086      0       0 (sign-off DRC: 0)    2.46
     grant of the take on run     (four       (150)
     20's layout (release bars)   configs)    +0.929
                                              (125)
===  ===========================  ==========  =======  =====  ==========  ======  =====================  ==========

Run T1 was a trial of the placement scripts on an RTL snapshot and has no
record of its own; its figures are in run 04's record. Run 04's area is the
placed cell area with spares, clock tree and repair buffers, fill excluded.
From run 06 on it is the sign-off's cell area of the same layout, which holds
19,495 tie cells (one for each tied pin) up to run 08 and 6,058 from run 09
on. The DRC count is the sign-off
deck's, without the kit's extra rules up to run 12; run 13 ran them too. Runs 06 and 07
share one layout: the flow rebuilt after run 06's stopped sign-off run gives
the same final DEF up to the fill cells' supply connections. Run 12 rebuilt
run 10's layout from a clean clone (the same final DEF, byte for byte) and
judged it with revision B; both columns are the same to the figures shown.
Run 15 is the release run of release 1.1 (6,048 tie cells); the trial layouts
before it, each stopped at the fault that its record lists, have no row.
Run 17 is the release run of release 1.1.1, release 1.1's cells and wires with
fill; the sign-off's extraction leaves the fill out, so its slack figures are
run 15's, and its DRC count covers the density rules too. Run 18's row is the new
base on main, judged by every sign-off check but the record and the kit's
extra rules (the grade's own checks at both grades); its trial layouts 18a
to 18d are in its record. Run 19
is the release run of release 1.2 on run 18's layout, four configurations
(both revisions at both grades) with the release bars. Run 20's row is the
layout of a126565, judged by whole sign-off runs with the release bars in
the working tree; its first rmdec run failed only the record, which held
the old count of excepted endpoints, and its record describes what ran
after it. Run 21 is the release run of release 1.3 on run 20's layout with
revision B rebuilt; revision B's first whole runs failed only the record,
and its figures are those of the runs after the record was renewed.
