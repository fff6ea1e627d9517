Run 14: where release 1.0's power goes
=======================================

Release 1.0 draws 62.63 mW in the sign-off's power run (typical corner, bench
workload at 125 MHz): 51.13 mW internal, 11.47 mW switching, 0.03 mW leakage.
The next stepping must come in at 56.3 mW or less with every other target held,
so 6.33 mW must go. This run changes nothing in the design. It breaks the
sign-off's own figure down by unit, kind, clock level and register, measures
from the workload how often each SRAM and register actually has work, and turns
that into levers with their savings.

Sources
-------

Every figure below comes from one of these, and each table says which:

- the sign-off's power run of release 1.0 (``build/signoff/rmdec/power`` in the
  release clone), with the per-instance table ``instances.tsv`` and the SRAM
  power views it was computed with,
- its activity file (``build/signoff/rmdec/activity/activity.tcl``), which
  holds transitions per second and duty for every pin and port (the run's log
  gives the workload as the bench's ``+test=workload`` at 8 ns, 16,814 clk
  cycles and ``FIGURE codeword_cycles 2749``),
- release 1.0's routed netlist and DEF (``build/rmdec/final``), for
  connectivity, the clock tree, placement and the DEF's clock nets,
- the typical standard-cell Liberty of the flow platform, for pin directions,
  pin capacitance and the clock pin power tables,
- a simulation of the same workload on the RTL under Verilator, with a probe
  bound into the testbench that counts SRAM accesses, sequencer states and
  register changes per cycle ("simulated" below).

The simulation matches the sign-off's activity run: it ends with the same
``FIGURE codeword_cycles 2749``, runs 16,815 clk cycles, and its bank enable
count (6,348 cycles) and write count (3,006) give exactly the MEN and WEN duties
of the activity file (37.75% and 17.88%). The script checks the enable count of
every SRAM against the activity file and stops on a mismatch.

``scripts/power_breakdown.py`` makes every table. It parses every line of its
inputs and stops on one it does not understand, on a missing file, on an
instance that is not in all of the power table, netlist and DEF with the same
cell, or when the power table does not sum to the sign-off's 62.63 mW. Unnamed
logic, repair buffers and unnamed ties are given the unit that most of their
loads belong to, passed back from the named flops, clock gates and SRAMs. A
cell that drives only ports takes the unit of its drivers.

.. code-block:: text

   R1=<release 1.0 clone>; LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib
   OUT=build/rmdec/power
   make power-workload      # writes $OUT/workload.log
   python3 scripts/power_breakdown.py \
     --instances $R1/build/signoff/rmdec/power/instances.tsv \
     --activity $R1/build/signoff/rmdec/activity/activity.tcl \
     --netlist build/rmdec/final/final.v --def build/rmdec/final/final.def \
     --liberty $LIB/sg13g2_stdcell_typ_1p20V_25C.lib \
     --liberty $R1/build/signoff/rmdec/power/macro0.lib \
     --liberty $R1/build/signoff/rmdec/power/macro1.lib \
     --counts $OUT/workload.log --out $OUT/tables

The script takes 48 s. Without ``--counts`` it stops before the workload
tables. ``make power-workload`` runs the bench's workload under Verilator with
the probes of ``scripts/power`` bound in from outside the locked bench: one
counts SRAM accesses and sequencer states, the other is written from the list
of ungated registers (``scripts/power/ungated_groups.tsv``, the script's list
from a run without counts) and counts the cycles on which each changes. The
counts of the committed probes equal those of the run above, line for line.

The script was seen to fail on bad input:

.. code-block:: text

   power_breakdown: .../instances_cut.tsv:189809: 4 fields, not 6
   power_breakdown: the DEF has 286395 components, the power table 149999
   power_breakdown: .../missing.tsv: no such file
   power_breakdown: .../activity_extra.tcl:1001: unparsed line: set_power_activity -global 0.1

These are a table cut inside a line, a table cut at a line end, a missing
table and an activity file with a foreign line. Each run exits with status 1.

Power by kind and unit
----------------------

From ``instances.tsv``, in mW:

=========================  =======  ========  =========  =======  ======  =====
Kind                       Cells    Internal  Switching  Leakage  Total   Share
=========================  =======  ========  =========  =======  ======  =====
SRAM                       12       28.022    0.043      0.004    28.068  44.8%
flop (functional)          17,782   14.807    0.985      0.013    15.805  25.2%
clock buffer               6,847    4.664     5.485      0.002    10.151  16.2%
logic                      92,373   1.117     2.608      0.011    3.737   6.0%
repair, hold, port buffer  21,987   0.420     2.334      0.003    2.756   4.4%
spare                      4,199    1.851     0.000      0.001    1.852   3.0%
clock gate                 117      0.245     0.014      0.000    0.259   0.4%
tie, fill, antenna         143,078  0.000     0.000      0.000    0.000   0.0%
total                      286,395  51.126    11.468     0.033    62.628
=========================  =======  ========  =========  =======  ======  =====

By unit (named cells by their prefix, the rest by their loads), in mW:

===============  ======  ======  =====  =====  =====  ======  ======  =====
Unit             Cells   SRAM    Flop   Gate   Logic  Repair  Total   Share
===============  ======  ======  =====  =====  =====  ======  ======  =====
u_stage_mem      13,522  24.916  4.726  0.004  0.557  1.749   31.953  51.0%
clock tree       6,847   -       -      -      -      -       10.151  16.2%
u_lanes          20,197  -       3.871  0.050  2.105  0.338   6.365   10.2%
u_reencoder      10,396  2.040   1.421  0.056  0.280  0.121   3.917   6.3%
u_ingest         1,509   1.112   1.039  0.018  0.050  0.114   2.333   3.7%
spares           4,199   -       -      -      -      -       1.852   3.0%
g_engine[0]      17,594  -       0.795  0.028  0.153  0.078   1.053   1.7%
g_engine[1]      17,233  -       0.803  0.028  0.151  0.066   1.047   1.7%
g_engine[2]      16,482  -       0.606  0.028  0.105  0.066   0.804   1.3%
u_sequencer      1,145   -       0.724  -      0.028  0.007   0.759   1.2%
u_message        19,052  -       0.608  0.019  0.029  0.055   0.711   1.1%
u_leaf_direct    6,719   -       0.404  0.005  0.182  0.038   0.629   1.0%
u_ahb_regs       610     -       0.426  -      0.027  0.082   0.535   0.9%
u_pruner         13,055  -       0.198  0.023  0.070  0.043   0.334   0.5%
u_cdc            111     -       0.153  -      -      -       0.153   0.2%
top-level cells  40      -       0.031  -      -      -       0.032   0.1%
===============  ======  ======  =====  =====  =====  ======  ======  =====

The stage memory is half of the block and the clock tree a sixth. The leaf
engines and the pruner, which hold 43% of the flops, are well gated and draw
little.

SRAMs
-----

Every SRAM's power is almost all the internal power of its clock pin (the
"clock term"), which the macro view charges per rising edge by the state of
MEN, WEN and REN. Duty from the activity file, power from ``instances.tsv``,
accesses simulated, all as shares of clk cycles:

==========  ======  ==========  ====  ====  ====  =====  ========  ========
SRAM        Power   Clock term  MEN   WEN   Read  Write  Selected  Used
                                duty  duty                read     read
==========  ======  ==========  ====  ====  ====  =====  ========  ========
S0          3.114   2.991       37.8  17.9  19.9  17.9   19.3      17.4
S1          3.114   2.991       37.8  17.9  19.9  14.5   13.5      12.0
S2          3.115   2.991       37.8  17.9  19.9  13.9   10.8      9.6
S3          3.115   2.991       37.8  17.9  19.9  13.9   8.6       7.8
S4          3.115   2.991       37.8  17.9  19.9  13.6   5.8       5.3
S5          3.115   2.991       37.8  17.9  19.9  13.6   6.5       5.9
S6          3.114   2.991       37.8  17.9  19.9  13.6   4.0       3.7
S7          3.114   2.991       37.8  17.9  19.9  13.6   3.9       3.6
FB0, FB1    0.556   0.474       13.8  4.6   9.2   4.6    9.2       9.2
RE0         1.087   1.041       28.1  79.2  10.2  17.8   10.2      10.2
RE1         0.952   0.913       23.8  82.6  6.0   17.8   6.0       6.0
==========  ======  ==========  ====  ====  ====  =====  ========  ========

The write column counts writes of a valid slot (before a codeword's first
prune only slot 0 is valid). A selected read is a read of a bank that a valid
path's ``read_sel`` points at, and a used read is one whose word the lanes
take (3,006 of the 3,342 bank reads, as 78 replays drop the rest). The frame and
re-encoder buffers are enabled only on their own accesses already. The eight
stage banks share one ``bank_en`` and one ``bank_we``: all eight are enabled on
every one of the 6,348 access cycles, while S7 is needed on 17.5% of the
cycles, not 37.8%. Two things waste the enables:

- Writes of invalid slots. The root passes write all eight banks while only
  slot 0 is valid (up to 720 writes per bank in six codewords).
- Reads of banks that no valid path reads. After a prune the pointer rows are
  copies, so the eight paths of a level often share two or three banks, and
  the high banks are read least.

The power engine takes MEN, WEN and REN as independent, but REN is the
complement of WEN in the wrappers. It therefore weighs the impossible state
MEN, WEN and REN all high (91.4 pJ on a 512x64) on 5.5% of the cycles and a
write (80.0 pJ) on 1.2% instead of 17.9%. With the wrappers' own states a bank
draws 3.53 mW, not 2.99 mW: release 1.0's SRAM clock terms are about 4.5 mW
above the sign-off's figure. The plan below is counted in the sign-off's
weighting, because the target is measured there, with the own-state figure
beside it. The re-encoder buffers hold WEN high while disabled (79% duty
against 17.8% writes). Holding it low would take 0.16 mW off each of them in
the engine's weighting without changing what the macros do, so it is not
counted as a lever.

Flops and clock gates
---------------------

Flops by unit and clocking. "Clocked" is the share of the flop's clock cycles
with an edge at its clock pin (activity file). "Q toggles" is the share of
cycles on which Q changes, a lower bound on the cycles that load a new value.
"Change" is simulated per RTL register: the share of cycles on which any bit of
the register takes a new value, so the share a clock gate would have to pass.
The clock pin column is the internal power of the flops' clock pins as the
power engine weighs its tables (Liberty read at 0.1 ns slew).

===============  ======  =====  =======  =======  =======  =====  =====  ======
Unit             Gated   Power  Clocked  Q        Ungated  Power  Clock  Change
                 flops                   toggles  flops           pin    (sim.)
===============  ======  =====  =======  =======  =======  =====  =====  ======
u_stage_mem      512     0.940  19.9%    9.8%     722      3.787  2.978  15.4%
u_lanes          4,104   2.970  5.3%     2.3%     178      0.901  0.798  16.8%
u_reencoder      1,388   0.621  4.0%     1.5%     160      0.800  0.714  15.7%
u_sequencer      -       -      -        -        144      0.724  0.678  5.4%
u_ingest         256     0.416  6.1%     3.0%     124      0.622  0.570  6.4%
u_message        1,592   0.127  1.5%     0.1%     92       0.481  0.469  0.2%
u_ahb_regs       -       -      -        -        103      0.426  0.414  0.1%
g_engine[0]      2,262   0.591  2.2%     0.7%     38       0.203  0.192  6.1%
g_engine[1]      2,262   0.600  2.2%     0.7%     38       0.202  0.192  6.1%
g_engine[2]      2,006   0.409  1.6%     0.6%     37       0.197  0.187  6.0%
u_leaf_direct    665     0.335  5.9%     1.3%     13       0.069  0.065  1.8%
u_pruner         1,040   0.165  1.6%     0.4%     6        0.033  0.031  1.7%
u_cdc            -       -      -        -        34       0.153  0.149  0.0%
top-level cells  -       -      -        -        6        0.031  0.030  0.1%
all              16,087  7.174  3.7%     1.4%     1,695    8.629  7.467  -
===============  ======  =====  =======  =======  =======  =====  =====  ======

A gated flop costs 0.45 uW on average and an ungated one 5.09 uW, of which
4.41 uW is its clock pin. The 1,695 ungated flops (10% of the flops) draw more
than the 16,087 gated ones. The largest are in the stage memory: the eight
wrappers' read data flops (512, 2.8 mW) load a new word only after a read
(19.9% of the cycles), and the pointer table (168 flops, 0.78 mW) changes on
2.7% of the cycles, at prunes and pass starts.

The 117 clock gates, by unit (GCLK edges against CLK edges, activity file):

=============  =====  ======  =====  =====  ========  ===========
Unit           Gates  Flops   Least  Most   Weighted  Gates and
                      behind                          trees (mW)
=============  =====  ======  =====  =====  ========  ===========
u_lanes        20     4,104   0.0%   13.6%  5.3%      0.876
g_engine[0]    14     2,262   0.4%   3.0%   2.2%      0.133
g_engine[1]    14     2,262   0.4%   3.0%   2.2%      0.140
g_engine[2]    14     2,006   0.4%   2.0%   1.6%      0.100
u_message      9      1,592   0.0%   1.6%   1.5%      0.138
u_reencoder    24     1,388   1.1%   28.1%  4.0%      0.203
u_pruner       11     1,040   1.6%   1.6%   1.6%      0.071
u_leaf_direct  2      665     4.9%   6.5%   5.9%      0.103
u_stage_mem    1      512     19.9%  19.9%  19.9%     0.223
u_ingest       8      256     1.1%   40.5%  6.1%      0.073
=============  =====  ======  =====  =====  ========  ===========

The GATE duty equals the pulse share to 0.1% for every gate (the full list is
``clock_gates.tsv``).

Clock tree
----------

The script traces the tree from ``clk`` and ``hclk`` through buffers and clock
gates. Its 6,966 nets are exactly the DEF's nets with ``USE CLOCK``, and no
clock net reaches a data pin. Levels count buffer stages from the port, or from
the clock gate behind a gate. Power from ``instances.tsv``, in mW (switching
includes the sinks' clock pin capacitance):

=====  =======================  =======  ======  ===================  ======
Clock  Section                  Buffers  Leaves  Main cells           Power
=====  =======================  =======  ======  ===================  ======
clk    ungated, levels 0 to 3   11       2       buf_16               0.456
clk    ungated, levels 4 to 7   78       38      buf_16, buf_8        2.320
clk    ungated, level 8         135      44      buf_8, buf_2         2.040
clk    ungated, level 9         627      627     buf_2                3.209
clk    clock gates, levels 4-7  117      -       slgcp_1              0.259
clk    behind gates, level 1    117      -       buf_16               0.133
clk    behind gates, level 2    381      33      buf_8, buf_4         0.260
clk    behind gates, level 3    1,633    1,103   buf_2, buf_8         0.575
clk    behind gates, level 4-5  3,841    3,774   buf_2                0.832
hclk   levels 0 to 2            24       19      buf_16, buf_8        0.324
=====  =======================  =======  ======  ===================  ======

The ungated part of the clk tree (851 buffers, 8.03 mW) serves only 2,047
sinks: 711 leaves carry 1,582 functional flops, 336 spare flops, the 12 SRAMs
and the 117 clock gates, 2.9 sinks a leaf. The 4,910 leaves behind the gates
carry 16,087 flops and draw 0.99 mW. Each ungated sink thus costs its share of
a leaf (2.4 uW on average) besides its own clock pin. The clock pins themselves
(inside the sinks' power) come to 9.94 mW for the functional flops, 1.78 mW for
the spares, 26.83 mW for the SRAMs and 0.21 mW for the gates.

Repair, hold and port buffers
-----------------------------

By name, from ``instances.tsv``. "Removable" is what goes with the buffer (its
internal power and the switching of its input pin), because the net behind it
keeps its load:

===========  ======  =====  =========  =========================================
Name         Cells   Power  Removable  Main cells
===========  ======  =====  =========  =========================================
rebuffer     15,589  2.361  0.395      buf_1 7,773, inv_1 5,872, buf_2, inv_2
fanout       3,387   0.189  0.045      buf_1 3,297
hold         2,683   0.132  0.099      buf_1 1,907, dlygate4sd1_1 459,
                                       dlygate4sd3_1 142, dlygate4sd2_1 88
input        72      0.049  0.028      buf_1, dlygate4sd3_1
load_slew    133     0.013  0.003      buf_1, buf_2
max_cap      39      0.012  0.001      buf_1
output       84      0.002  0.000      buf_1
===========  ======  =====  =========  =========================================

The hold buffers, followed through buffer chains to the first other cell:

=====================================  =====  =====
Path                                   Cells  Power
=====================================  =====  =====
clk flop to flop SCD (scan shift)      1,526  0.022
clk flop to flop D and flop SCD        425    0.008
clk flop to flop D                     345    0.004
logic to SRAM input                    291    0.076
clk flop to SRAM input                 75     0.021
other (ports, logic)                   21     0.002
=====================================  =====  =====

Three quarters of the hold buffers sit on scan paths, which toggle at the
functional rate of their source flop and barely draw.

Spare cells
-----------

The 341 spare sets draw 1.85 mW, all in their flops (5.43 uW each). The
gates, with tied inputs, draw nothing. A spare flop is an ``sg13g2_sdfrbp_1``
(2 are ``sdfrbp_2``) with D tied low, RESET_B tied high, SCE on ``scan_en``
(duty 0), SCD from its chain neighbour (it toggles, at 8e6 per second on
``spare_0_9``), Q at 0 and Q_N at 1. Its clock comes from an ungated leaf
(336 on clk, 5 on hclk), so its clock pin sees every edge (2.5e8 a second).
The clock pin has eight power tables: seven conditional ones and one without
a condition. The power engine charges the table without a condition in full on
every edge (10.49 fJ at 0.1 ns) and adds each conditional table weighted by the
probability of its condition. The spare always sits in the state
``!D & RESET_B & !SCE & !Q & Q_N``, whose table gives another 10.5 fJ. That is
2.5e8 x 21.0 fJ = 5.23 uW, against 5.43 uW in the table (the rest is slew).

Nothing about the spare cell makes it dear: ``sdfrbpq_1``'s tables are within
1% of ``sdfrbp_1``'s, and an ungated functional flop draws 5.09 uW. The
average functional flop's 0.89 uW is low because 90% of them are gated and see
3.7% of the clock edges.

Idle share
----------

Simulated, in clk cycles of the workload (16,815):

==========================================  ======  =====
State                                       Cycles  Share
==========================================  ======  =====
no codeword in the sequencer (``S_IDLE``)   362     2.2%
core busy (ingest, sequencer or message)    16,715  99.4%
lanes busy                                  11,423  67.9%
lanes idle with a codeword in flight        5,030   29.9%
sequencer waiting for candidates            13,331  79.3%
(``S_LEAF_WAIT``, lanes running or idle)
==========================================  ======  =====

The workload keeps the decoder busy: a codeword is in flight on 97.8% of the
cycles, and the core is idle on 0.6%. Idle-time clock or power gating would
save next to nothing here. The lanes wait on 30% of the cycles (leaf engines,
prunes, re-encoder), and their flops are gated already.

Plan
----

Each lever is counted in the sign-off's own weighting, from the figures above.
"Own states" counts the SRAMs with REN the complement of WEN.

====  ================================================  ======  ==========
Name  Lever                                             Saving  Own states
====  ================================================  ======  ==========
A     per-bank enables and write enables: a bank is     8.72    10.26
      enabled only to write a valid slot or for a read
      that a valid path selects
B     as A, and no bank read dropped for a replay       9.28    10.87
C     clock gates on the 44 ungated registers of 8 or   6.73    6.73
      more flops that change on at most half of the
      cycles (1,353 flops)
D     spare flops moved to a gated clk leaf within      2.75    2.75
      100 um that has room under the fanout limit of 8
      (322 of 341)
E     hold margin: every hold buffer removed            0.10    0.10
F     buffers removed where slack allows: every         0.40    0.40
      rebuffer removed
====  ================================================  ======  ==========

- A. The stage memory keeps one address for all banks but registers an enable
  and a write enable per bank. Bank p is written only while slot p is valid,
  and read only when the pass's read mask includes it. The mask is set at pass
  start from the valid paths' ``read_sel``. The per-bank figures come from the
  simulated write and selected-read shares, with the macro view's own tables.
  The mask logic sits before the registered enables, in the SRAM input paths,
  which have 1.53 ns of setup slack at the slow corner in this layout's timing
  summary. A disabled bank keeps its last word in the wrapper flops, which only
  invalid paths then read. The four-state simulation must show that no unknown
  from a bank never read after reset reaches a control output or a valid
  candidate.
- B adds 0.55 mW but needs the merge reads to wait for their nibble, which
  costs cycles against the 3,000-cycle limit. It is not in the plan.
- C. The largest savings are on the eight wrappers' read data flops (2.21 mW
  in all, enabled one cycle after a read, on 19.9% of the cycles), the pointer
  table (0.95 mW, 2.7%), ``u_message.skid_data`` and ``msg_data`` (0.42 mW),
  ``u_ahb_regs.hrdata_q`` and ``count_q`` on hclk (0.37 mW), and the frame and
  re-encoder buffers' read data flops (0.65 mW). The list with each register's
  enable is ``gating_plan.tsv``. The saving is the clock pin power and the leaf
  share times the cycles the gate stops, less 2 uW for each new gate. A gate
  between the clock and the read data flops adds no logic between the macro and
  those flops, and it makes their clock later than the macro's, as the read
  path requires.
- D. The chosen leaves are enabled on 1.9% of the cycles on average and lie
  38.9 um away. 1.65 mW is the spares' own clock pins and 1.10 mW their share of
  the ungated leaves, which holds once the tree is built again. The spares stay
  on their chains, and every gate passes the clock in shift. A spare on a gated
  leaf captures only while its gate is enabled, so an ECO that needs an
  always-clocked flop (as revision B's tie flag did) takes one of the 19 spares
  left on ungated leaves.
- E. The flow repairs hold to 0.10 ns beyond the 50 ps uncertainty
  (``hold_margin`` after the clock tree and at global route). Even if no hold
  buffer were left, 0.10 mW would go: a smaller margin is an area lever, not a
  power lever.
- F. The 15,589 rebuffers draw 2.36 mW, almost all the switching of the nets
  they drive, which stays when they go. At most 0.40 mW can go. Sizing down is
  most useful in the ungated clk tree: once C and D take about 1,600 sinks off
  it, about 500 remain (12 SRAMs, about 160 gates, 310 flops, 14 spares),
  and the buffers above the last level (4.8 mW) will shrink with them. That
  part is not counted.

The levers together, against 56.3 mW:

=======  ======  =====  ================
Levers   Saving  Power  Under the target
=======  ======  =====  ================
A        8.72    53.91  2.40
C        6.73    55.90  0.40
A, D     11.47   51.16  5.14
C, D     9.48    53.15  3.15
A, C     15.45   47.18  9.12
A, C, D  18.20   44.43  11.87
=======  ======  =====  ================

A alone reaches the target with 2.4 mW to spare, and it is the only lever
that rests on a single RTL change in one unit. We plan A, C and D: 44.4 mW,
11.9 mW under the target, so that C's register enables may come out above the
change shares measured here and the rebuilt clock tree may differ without
putting the target at risk. E and F are left out.

First trial of A and C
----------------------

Levers A and C were then written on the branch ``power-levers`` (commit
26bfd1d, not on main): each stage bank has its own registered enable, high on
writes and on the reads that some path's select names (21.8% of cycles for S7
to 37.2% for S0, against 37.75% for all eight before), and 15 new clock gates
hold the 12 SRAM wrappers' read data flops, the pointer table and the frame
buffer capture. The two levers as written stop short of the analysis's figures,
because every bank is still written on every write and 29 of the 44 ungated
registers keep their clock (their enables come from ports or state decodes, or
gating them breaks revision B's TIE patch). The model tests, all 11 bench runs
in both simulators, the unit bench, the reset check and the sign-off's lock,
design, bench and coverage checks passed on the branch (2,749 cycles for
RM(3,10)); mutants, gate simulation and equivalence were not run.

The flow built a layout from the branch with the flow's settings of release
1.0 (0 router violations, the flow's own slack +0.79 ns setup and +0.06 ns
hold), and the sign-off's power check alone on it gave 51.77 mW (macros 22.07,
sequential 14.06, clock 9.45 mW), 4.5 mW under the target before lever D. The sign-off's slack, clocks and electrical
checks alone on the same layout: slack passed (setup +0.912 ns, hold +0.077 ns,
39 of 39 items), clocks passed (16 of 16), and electrical failed on the slew of
7 clock gate test-enable pins at the slow corner in both modes (worst
``u_stage_mem.u_s2.u_data_gate.u_cell/SCE``, 2.568 ns against at most
2.507 ns), since the new gates hang on ``scan_en`` without a buffer tree of
their own. Revision B was not built on it, and no other check was run.

Not checked
-----------

- All figures are the sign-off's typical-corner power from a zero-delay
  activity run, so glitch power is not in them. The SRAM figures rest on the
  macro views that the sign-off used.
- The clock pin figures read the Liberty at 0.1 ns slew, not at each pin's
  own slew. They match the table within 4% for the spare flops, whose power is
  all clock pin.
- C's enables are the shares on which a register changes, a lower bound on what
  an RTL enable passes. No clock gate, enable or per-bank enable was written or
  simulated, and no layout was built, so the rebuilt tree, the new gates' own
  trees and any timing repair they need are estimated, not measured.
- The simulated shares are counted on the RTL, not on the netlist. The cycle
  count, the throughput figure and every SRAM's enable count agree with the
  sign-off's activity run.
- The power engine's weighting (independent pin duties, and a table without a
  condition counted on every edge) is taken as it is. Where it differs from
  the wrappers' own states the record says so. The target is measured with
  it.
