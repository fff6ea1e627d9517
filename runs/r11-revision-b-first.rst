Run 11: revision B's first sign-off run
=======================================

Run 11 is revision B as the ECO stage builds it on run 10's database (75
spares rewired, 0 router and 0 antenna violations), judged by ``signoff run
signoff/rmdec_revb.toml`` in the clone of run 10 at commit 20e80df. The
base-layer XOR against run 10's GDS was empty, and the bench checks of the
patched RTL passed. The sign-off run found three faults of the ECO, which
are the next work:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 821 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer22012/X 9 (at most 8), rebuffer24114/X 9 (at most 8)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: haddr[6], hwdata[4]
   FAIL  gatesim      22 of 24 items passed, 1529 s
           fail final/test=ties: ... record 4 RM(3,10): STATUS reads 00000013, expected 00000000 under mask 00000010
           fail final/test=revb_status: ... read right after TIE cleared: STATUS reads 00000011, expected 00000000 under mask 0000001e

- Fanout. Each new spare flop takes its reset from the nearest flop on the
  same reset tree, and two of those leaf nets already drove 8 pins. The
  mapping must pick a leaf with a free load.
- Port buffers. ``hwdata[4]``, unread in revision A, has no input buffer,
  and the spare gate sits on the port net; ``haddr[6]``'s port net had more
  than one load, so the mapping took the port net rather than its buffer's
  output. The spare sets hold no buffer cell; a pair of spare inverters
  would have to serve, and whether the sign-off takes an inverter as the
  port's buffer was not tried.
- Function. In the gate simulation of revision B's netlist, TIE sets but
  never clears: every read after a clear still shows bit 4. The connections
  of the clear path in the DEF (``tie_keep`` on an a21oi with
  ``write_status``, ``hwdata[4]`` and the flop's ``Q_N``) were read and look
  as the gate list says, and the cause was not found in this session. The
  RTL of the patch passes the same runs, so the fault is in the gate list or
  its mapping; the equivalence of the ECO netlist with the patched RTL is
  the tool to find it.

Until these are fixed, revision B is not signed off. The run was stopped
before its last checks, at the end of the session; the checks it had passed
were lock, design, size, bench, placement, structure, grid, antenna,
coverage, mutants, crossings, macros, parasitics, slack, corners,
exceptions, clocks, constrained, sdc, frozen and power. The frozen check
compared revision B with run 10's final DEF and passed all 6 items (ports,
placement, base layers, pins, pin order, outline): the ECO moved, added,
removed and resized no cell. Equivalence, IR, routing, DRC and LVS had not
reported when the run was stopped.
