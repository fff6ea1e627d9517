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
     04's layout (no DRC result)
===  ===========================  ==========  =======  =====  ==========  ======  =====================  ==========

Run T1 was a trial of the placement scripts on an RTL snapshot and has no
record of its own; its figures are in run 04's record. Run 04's area is the
placed cell area with spares, clock tree and repair buffers, fill excluded.
