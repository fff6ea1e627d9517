Run 02: codeword cycles over the limit, then within it
======================================================

The first complete RTL passed the bench but took 3,097 cycles per RM(3,10)
codeword (``FIGURE codeword_cycles`` in the workload run), over the limit of
3,000; the schedule model gives 2,518.

Diagnosis
---------

Each codeword was split into the model's 117 steps and every step's cycles
were compared with the model's. The re-encoder cost about 460 cycles more
than the model: it held every merge stream until the leaf write before it had
finished, small stored combines (levels 3 to 5) took about 17 cycles against
4 to 10 in the budget, and a merge over an internal v-child saw its first
nibble 11 to 14 cycles after its command.

Fix
---

- A merge whose v-child is a leaf streams the leaf codeword straight from the
  survivors' leaf bits, and the leaf write runs beside it (184 cycles).
- The u-regions of levels 2 to 5 are held in the per-path register instead of
  the memories, since only the next command reads them (164 cycles).

======================  ===============  ===============
Step (2 engines)        Before           After
======================  ===============  ===============
merge, level 7          311              260
merge, level 6          235              176
merges, levels 5 to 3   291              186
combines, levels 3-5    202              131
total                   3,113            2,765
======================  ===============  ===============

The bench figure is 2,749 at three engines (2,777 at two). Not changed: the
root merge (+82 on the model) and the first-nibble time of merges over
internal v-children at levels 8 to 10.
