Run 03: the RTL as synthesis reads it failed the bench
======================================================

The first mutant run stopped before drawing a mutant: with no mutant on, nine
of the eleven bench runs failed on the RTL as synthesis reads it, while all
passed on the RTL itself.

.. code-block:: text

   BENCH FAIL workload: tests/cases/workload.hex record 0 RM(3,10) word 3:
   msg_data 2939af68 msg_last 0, expected 193faf68 msg_last 0

Diagnosis
---------

Swapping in the synthesized reading of one module at a time isolated the
lanes and the direct-leaf unit. Both wrote a slice of a register at a
variable offset (``part[p][8*element +: 8] <= ...``). Synthesis writes the
data of such a write as a select with a negative start; the language gives
the in-range bits their place, but the simulator ignores the negative start
and writes at offset 0, so fused-split LLRs and leaf hard decisions came out
as zeros.

Fix
---

Each slot is written under a constant index. After the fix all eleven runs
pass on the RTL, on the synthesized reading, and on the RTL from random
initial values (three seeds). The same commit clears two sources of unknown
values that the four-state reset check had found (``msg_last`` after reset,
and an assertion judged before the first reset).
