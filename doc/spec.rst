Pileus-RMDEC specification
==========================

Pileus-RMDEC is a soft-decision list decoder for Reed-Muller codes RM(r,m), with
m from 6 to 10 and r from 0 to 3. It keeps a list of 8 paths and decodes by
recursive Plotkin splitting. It is one flat block in IHP SG13G2 with a 125 MHz
core clock, a 100 MHz AHB-Lite fabric clock and twelve single-port SRAMs. The
ports and registers are specified in ``interface.rst``; this document covers the
algorithm, the number formats, the schedule, the units, the clocks and resets,
and the floorplan.

Algorithm
---------

A node RM(r,l) receives an LLR vector ``L`` of length ``n = 2^l``. Its codeword
is ``c = (u xor v, u)``: positions ``i < n/2`` hold ``u[i] xor v[i]`` and
positions ``i + n/2`` hold ``u[i]``, where ``v`` is a codeword of the v-child
RM(r-1,l-1) and ``u`` one of the u-child RM(r,l-1). The v-child is decoded
first.

- Split: ``Lv[i] = f(L[i], L[i+n/2])``, with ``f(a,b) = s * min(|a|,|b|)`` and
  ``s = -1`` exactly when one of ``a`` and ``b`` is negative.
- Merge, once every path has decided its ``v``:
  ``Lu[i] = sat(L[i+n/2] + L[i])`` where ``v[i] = 0`` and
  ``sat(L[i+n/2] - L[i])`` where ``v[i] = 1``. ``sat`` clamps to -127..127.
- A node is a leaf when r = 0 (repetition leaf), r = l (full-rate leaf), or
  r = 1 and l <= 5 (first-order leaf of 4 to 32 points). Other nodes are
  internal. The tree is walked depth first, v-child before u-child.
- The hard decision of an LLR is 1 when it is negative and 0 otherwise.

RM(3,10) has 45 internal nodes and 46 leaves: 28 first-order, 10 repetition
and 8 full-rate. Every leaf has at least 4 points.

Leaves and candidates
~~~~~~~~~~~~~~~~~~~~~

Each leaf gives every path two candidates, rank 0 (best) and rank 1 (second).
A candidate has a penalty, the sum of ``|L[i]|`` over the positions where its
codeword differs from the hard decision, and up to 8 leaf message bits.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Leaf
     - Candidates
     - Leaf message bits
   * - Repetition, ``2^k`` points
     - ``P0`` is the sum of ``|L|`` over negative ``L`` (codeword 0) and
       ``P1`` the sum of ``L`` over positive ``L`` (codeword 1). Rank 0 is
       b = 0 when ``P0 <= P1``, else b = 1; rank 1 is the other.
     - bit 0 = b
   * - Full-rate, ``2^k`` points (k = 2, 3)
     - Rank 0 is the hard decision, penalty 0. Rank 1 flips the position of
       least ``|L|`` (lowest index on ties), penalty that ``|L|``.
     - bit i = codeword bit i, for i < 2^k
   * - First-order, ``2^k`` points (k = 2 to 5)
     - ``F[j]`` is the sum over ``i < 2^k`` of ``L[i] (-1)^popcount(i & j)``,
       searched for ``j < 2^k`` only, and ``S`` the sum of ``|L[i]|``. Rank 0
       takes j1, the j of largest ``|F[j]|``; rank 1 takes j2, the largest
       among the other j. Ties go to the lower j. b = 1 when ``F[j] < 0``.
       The penalty is ``(S - |F[j]|) / 2`` and codeword bit i is
       b xor (popcount(i & j) mod 2).
     - bit 0 = b, bit 1 + t = bit t of j

The first-order transform is 32 points wide. A leaf of ``2^k < 32`` points is
zero-padded, and its outputs ``j >= 2^k`` repeat the lower ones, so they are
never searched.

Path list and pruning
~~~~~~~~~~~~~~~~~~~~~

There are 8 slots. Each holds a valid bit and a 17-bit path metric. A codeword
starts with slot 0 valid at metric 0 and slots 1 to 7 invalid. At each leaf,
candidate ``c = 2 * slot + rank`` has metric ``metric[slot] + penalty`` (modulo
2^17) and the valid bit of its slot. The pruner orders the 16 candidates by the
key (valid first, then lower metric, then lower ``c``) and keeps the first 8.
Survivor ``t`` (``t = 0`` is the best) is written to slot ``t`` with its
parent slot ``c >> 1``, its rank ``c & 1``, its valid bit and its metric. The
list therefore grows 1, 2, 4, 8 over the first three leaves, and after the last
leaf slot 0 holds the best path and slot 1 the second best.

A valid path's metric never exceeds 1024 x 127 = 130,048, so it fits 17 bits
without saturation. The order among invalid candidates does not reach any
output.

Message
~~~~~~~

A path's message is the concatenation of its leaf message bits in decoding
order, leaf bit 0 first. RM(r,m) has ``k = sum over i <= r of C(m,i)`` message
bits (176 for RM(3,10)). The decoded message is slot 0's after the last leaf.
It leaves in ``ceil(k/32)`` words: bit ``b`` of word ``w`` is message bit
``32w + b``, and bits at or beyond ``k`` are 0.

The encoder used by the testbench and the model is the exact inverse: leaf
message bits give leaf codewords as in the table, and ``c = (u xor v, u)``
combines them up the tree.

Number formats
--------------

=========================  ==================================================
Quantity                   Format
=========================  ==================================================
Channel LLR                8-bit two's complement. -128 is taken as -127.
Stage LLR                  8-bit two's complement, -127..127, 8 to a word
First-order transform      14-bit two's complement (``|F| <= 32 x 127``)
Penalty, path metric       17-bit unsigned
Slot valid bit             1 bit per slot, the pruner's most significant key
Ties in the pruner         lower candidate index wins
=========================  ==================================================

Data layout and schedule
------------------------

All eight paths run in lockstep. Slot ``p`` owns stage bank ``Sp``.

Stage arrays
~~~~~~~~~~~~

The input of an internal node at level ``l`` (``N = 2^l`` LLRs) is stored in
region ``l`` of a bank, ``N/8`` words of 64 bits. Group ``G(g)`` is the four
elements ``4g .. 4g+3``. Word ``w`` holds ``G(w)`` in bytes 0 to 3 and
``G(w + N/8)`` (elements ``4w+q+N/2``) in bytes 4 to 7, element ``q`` of a
group in byte ``q``. One word therefore holds four split or merge pairs.

=======  ============  =======
Level    Region base   Words
=======  ============  =======
9        0             64
8        64            32
7        96            16
6        112           8
5        120           4
4        124           2
3        126           1
=======  ============  =======

Each path has a pointer table ``ptr[p][l]`` (3 bits for each level 3 to 9): the
bank that holds path p's array at level l. A pass reads the source region
through the pointer and writes only its own bank. At its start a pass sets
``ptr[p][l] = p`` for every level that it writes. Pruning copies pointer rows
(``ptr[t][*] = ptr[parent(t)][*]``) and never LLRs. All paths use the same
address in a cycle, so each bank is read once and its word is broadcast
through the read crossbar. The sequencer never starts a pass in the cycle of a
prune. If both came together, the table would take the prune alone, and the
pass would keep the read selects and read mask of the pass before it, with none
of its levels pointed at its own bank.

Passes
~~~~~~

A pass reads the input array of an internal node (level ``ls``, ``S = 2^ls``
elements) and produces the input of one of its children (level ``ls - 1``)
by split or merge. Source word ``w`` gives output group ``G(w)``. The pass
visits the words in bit-reversed order, ``w = bitrev(cnt)`` over ``ls - 3``
bits, so that the top index bits change fastest. Then:

- two successive cycles (``cnt = 2c'`` and ``2c'+1``) give the two groups of
  output word ``bitrev(c')``, which is written when complete;
- the same two groups are the pairs of the next split, so the split of the
  output can be computed in the same pass, and so on downwards.

The pass that writes an array also computes the splits below it: 4 lanes per
path for the pass's own output, 2 for the split below it (one group every two
cycles), 1 for the next (one group every four cycles) and 1 for the one after
(one group every eight cycles). The chain follows v-children only. It stops at
a leaf, whose inputs are streamed to the leaf engines and never stored, or after
the third fused level, whose array is stored and later read by a split pass.

The root reads the frame buffer, whose word ``t`` holds the channel LLRs
``4t .. 4t+3`` of one frame. A root pass reads words ``t`` and ``t + n/8`` for
each output group, 2 LLR pairs a cycle, and writes the banks meanwhile.

Bank traffic is single-port: a cycle is a read cycle or a write cycle for all
banks. Writes of completed words are queued and take the next cycle with no
read pending.

Each bank has a registered enable of its own. A write enables all eight banks.
A read enables only the banks in the read mask: the banks that some path's
pointer names at the pass's level, loaded at the pass's start (levels 3 to 9;
the first read of a pass, which may come in the start cycle, takes the mask
being loaded). A bank outside the mask is not clocked for the read, and its
wrapper keeps the last word it read, which no path then selects. This takes
the stage banks from 24.92 mW to 18.92 mW on the bench workload (run 15).

Each SRAM wrapper clocks its read data flops through a clock gate that opens
one cycle after a read, since the macro's outputs hold between reads. The gate
delays these flops' clock behind the macro's, as the read path needs, and the
layout hangs each macro's clock pin on the tree above that gate. The pointer
table is clocked only on prunes and pass starts, and the lanes' two frame
buffer words only when their half arrives, each through a gate of its own.

Re-encoder
~~~~~~~~~~

A merge needs the v-child's codeword, 4 bits a cycle for each path, in the
order in which the pass visits its groups. A codeword of level ``j`` (``2^j``
bits) is stored as ``2^(j-2)`` nibbles in that order: nibble ``c`` holds
positions ``4g .. 4g+3`` with ``g = bitrev(c)`` over ``j - 2`` bits, and word
``c / 8`` of the region holds nibble ``c`` in bits ``4 (c mod 8) + 3 .. 4 (c mod 8)``.

Each slot has a v-region and a u-region for each level 2 to 9, 32 words of 32
bits each. RE0 holds slots 0 to 3 and RE1 slots 4 to 7, 64 words a slot: the
v-regions in words 0 to 31 and the u-regions in words 32 to 63. Within a set,
level 9 takes words 0 to 15, level 8 16 to 23, level 7 24 to 27, level 6 28 to
29, level 5 word 30, and levels 4, 3 and 2 share word 31 (bits 0 to 15, 16 to
23 and 24 to 27). The v-regions have a pointer table ``ptrc[p][j]`` like the
stage memory; u-regions are always the path's own.

- A leaf's codeword is written by each survivor into its own slot after the
  prune, in the v-region of its level when the leaf is a v-child and the
  u-region when it is a u-child, and ``ptrc[t][k] = t``.
- When a u-child node U at level ``j`` completes, a stored combine writes its
  codeword ``(v xor u, u)`` into the u-region ``j`` of the own slot, reading
  the v-region ``j-1`` through the pointer and the u-region ``j-1`` of the own
  slot. Nibble ``2c'`` of the result is ``v[c'] xor u[c']`` and nibble
  ``2c'+1`` is ``u[c']``.
- When a v-child V at level ``l-1`` completes, no combine runs. The merge at
  its parent (level ``l``) reads V's halves in the same way, streams the
  interleaved nibbles to the lanes, and writes them into the v-region ``l-1``
  of the own slot (``ptrc[p][l-1] = p``).
- When the v-child is a leaf, the parent's merge is posted at the leaf's prune
  and streams the leaf codeword straight from ``surv_bits``. The leaf write is
  posted a cycle later and runs beside the merge. It must finish before the
  next ``prune_done``, because it reads ``surv_bits``; a leaf write takes at
  most 65 cycles and the merge pass between two prunes is longer.
- A u-region is read only by the next command, with no prune between. The
  u-regions of levels 2 to 5 are therefore held in a per-path register instead
  of RE0 and RE1, and those bits of words 62 and 63 are unused.
- Codewords that no later merge needs (the nodes on the last u-chain from the
  root) are neither written nor combined.

Walk
~~~~

The sequencer walks the tree with a level counter and one direction bit per
level.

.. code-block:: text

   visit(N):
     if N is a leaf:
        the pass that produced N's input streamed it to the leaf engines
        rank, prune, write the leaf codeword if needed, update the message store
        return
     if N's v-child input was not produced by fusion: split pass on N
     visit(N.v)
     merge pass on N (v bits from the re-encoder)
     visit(N.u)
     if N is a u-child and its codeword is needed: stored combine on N

Pruning copies both pointer tables and the message store. The first prune of a
codeword waits until the previous codeword's message has left the message store.

Cycle budget
~~~~~~~~~~~~

The model (``model/rmdec_model.py``) schedules every supported code, with the
costs below, and prints each cycle count. RM(3,10) must come out at 2,700 or
less at three leaf engines.

===========================  ===================================================
Step                          Cycles
===========================  ===================================================
Root pass                     4 + ``2^m / 4`` (frame buffer bound)
Other pass                    4 + reads (``S/8``) + stored words written
Stored combine, level j       2 + ``2^j / 4``, or the word accesses of
                              the busier memory when more (12 below level 6)
Merge stream                  within the pass when the re-encoder keeps up
First-order leaf              ``ceil(8 / LEAF_ENGINES)`` + 7 transform and
                              search + 3 prune + re-encoder write
Repetition, full-rate leaf    2 + 3 prune + re-encoder write
Re-encoder leaf write         ``max(1, 2^k / 32)`` words for each path, two
                              memories in parallel; 1 cycle for a u-leaf of
                              level 5 or below; beside the merge for a v-leaf
===========================  ===================================================

Units
-----

The top is ``rmdec`` with the parameter ``LEAF_ENGINES`` (3 planned, 1 to 4
accepted). One module per file under ``rtl/``.

==========================  ===============================================================
Module                      Function
==========================  ===============================================================
``rmdec_ingest``            LLR port, 8-entry skid buffer, frame buffers FB0 and FB1, frame
                            handshake with the sequencer
``rmdec_sequencer``         tree walk, passes, leaves, prunes, combines, done event
``rmdec_stage_mem``         banks S0 to S7, DOUT flops, pointer table, read crossbar
``rmdec_lanes``             64 lanes: split and merge, fused splits, write assembly, leaf
                            input stream
``rmdec_leaf_direct``       repetition and full-rate candidates
``rmdec_fht_engine``        32-point transform, best two, penalties; engine ``e`` serves
                            the paths ``p`` with ``p mod LEAF_ENGINES = e``
``rmdec_pruner``            candidate registers, 16-to-8 ranking, metric and valid registers
``rmdec_reencoder``         RE0 and RE1, codeword pointer table, leaf writes, combines,
                            v-bit stream
``rmdec_message``           per-slot message store, message assembly, 2-entry output skid
``rmdec_ahb_regs``          AHB-Lite slave and registers on ``hclk``
``rmdec_cdc``               crossings between ``clk`` and ``hclk``
``rmdec_sram_512x64``       wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
``rmdec_sram_256x32``       wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
``rmdec_clock_gate``        wrapper of sg13g2_slgcp_1
``rmdec_sync``              2-flop synchronizer
``rmdec_reset_sync``        reset synchronizer, asserted asynchronously, released on ``clk``
==========================  ===============================================================

Interfaces between units
~~~~~~~~~~~~~~~~~~~~~~~~

All signals below are on ``clk`` and active high unless named ``_n``. A pulse
lasts one cycle. ``P`` is 8 (slots).

Frame buffer and frame handshake (``rmdec_ingest`` to ``rmdec_sequencer``):

=====================  =====  ============================================================
Signal                 Dir    Meaning
=====================  =====  ============================================================
``frame_valid``        out    a complete frame waits in buffer ``frame_buf``
``frame_buf``          out    0 for FB0, 1 for FB1
``frame_r[1:0]``,      out    the code captured at the rise of RUN for this frame
``frame_m[3:0]``
``frame_release``      in     pulse: the sequencer has finished reading that buffer
``fb_rd_en``           in     read request
``fb_rd_addr[7:0]``    in     word address in buffer ``frame_buf``
``fb_rd_data[31:0]``   out    data, two cycles after the request (from the DOUT flops)
``ingest_busy``        out    a frame is being received or waits to be decoded
=====================  =====  ============================================================

Leaf input stream (``rmdec_lanes`` to ``rmdec_fht_engine`` and ``rmdec_leaf_direct``):

========================  ===  ==============================================================
Signal                    Dir  Meaning
========================  ===  ==============================================================
``leaf_start``            out  pulse before the first group of a leaf
``leaf_kind[1:0]``        out  0 repetition, 1 full-rate, 2 first-order; held for the leaf
``leaf_k[3:0]``           out  log2 of the leaf size; held for the leaf
``leaf_in_valid``         out  one group of 4 elements for every path
``leaf_in_group[7:0]``    out  group index g (elements 4g to 4g+3 of the leaf input)
``leaf_in_llr[255:0]``    out  element q of path p in bits ``8(4p+q) + 7 .. 8(4p+q)``
``leaf_in_last``          out  with the leaf's last group
========================  ===  ==============================================================

Candidates (leaf units to ``rmdec_pruner``), one port set for each path p:

===========================  ===  ============================================================
Signal                       Dir  Meaning
===========================  ===  ============================================================
``cand_wr[p]``               in   write path p's two candidates
``cand_pen0/1[p][16:0]``     in   penalties of rank 0 and rank 1
``cand_bits0/1[p][7:0]``     in   leaf message bits of rank 0 and rank 1
``cands_done``               in   pulse from the leaf units: all 8 paths are written
``prune_go``                 in   pulse from the sequencer: rank now
``prune_first``              in   held with ``prune_go``: the prior is slot 0 valid at metric 0
``prune_last``               in   held with ``prune_go``: last leaf of the codeword
``prune_done``               out  pulse: survivors written
``surv_parent[p][2:0]``      out  parent slot of survivor p, held until the next prune
``surv_rank[p]``             out  rank of survivor p
``surv_bits[p][7:0]``        out  leaf message bits of survivor p
``slot_valid[p]``            out  valid bit of slot p
``metric[p][16:0]``          out  path metric of slot p
``cw_done``                  out  pulse with ``prune_done`` when ``prune_last`` was set
===========================  ===  ============================================================

The pruner registers the 16 candidate metrics in the cycle after ``prune_go``,
registers the 120 pairwise comparisons in the next, and writes the survivors in
the one after that: ``prune_done`` comes three cycles after ``prune_go``.

Message store (``rmdec_message``): it takes ``prune_done``, ``prune_first``,
``surv_parent``, ``surv_bits`` and ``leaf_nbits[3:0]`` (message bits of the
current leaf, held by the sequencer from ``prune_go`` to ``prune_done``), and
``cw_done`` with ``msg_k[7:0]`` (the codeword's message length). It gives
``msg_store_free`` (the last codeword's message has been copied out of the
store, so a first prune may run) and ``message_busy``.

Re-encoder commands (``rmdec_sequencer`` to ``rmdec_reencoder``):

============================  ===  ===============================================================
Signal                        Dir  Meaning
============================  ===  ===============================================================
``re_cmd_valid``              in   a command is offered; taken when ``re_cmd_ready`` is 1
``re_cmd_ready``              out  the re-encoder can take the offered command: a merge over
                                   a leaf needs only the stream, a merge over an internal node
                                   the stream and the memories, other commands the memories
``re_cmd_op[1:0]``            in   0 leaf write, 1 stored combine, 2 merge stream
``re_cmd_level[3:0]``         in   leaf level, combine level, or the merge's level l
``re_cmd_dest``               in   leaf write: 0 v-region, 1 u-region
``re_cmd_vleaf``              in   merge stream: the v-child is a leaf
``re_cmd_leaf_kind[1:0]``     in   leaf write, or merge over a leaf: kind of the leaf
``re_cmd_leaf_k[3:0]``        in   leaf write, or merge over a leaf: log2 of the leaf size
``vbit_valid``                out  merge stream: 4 v bits for every path
``vbit_data[31:0]``           out  bits ``4p+3 .. 4p`` for path p, nibble order of the pass
``vbit_ready``                in   the lanes take the nibble
============================  ===  ===============================================================

The re-encoder copies its pointer rows on ``prune_done`` with ``surv_parent``
and takes leaf codewords from ``surv_bits``.

Memories
--------

========  ================================  ===============================================
Name      Macro                             Use
========  ================================  ===============================================
S0-S7     RM_IHPSG13_1P_512x64_c2_bm_bist   stage arrays of slot 0 to 7, 127 words used
FB0, FB1  RM_IHPSG13_1P_256x32_c2_bm_bist   channel LLRs of one frame each, 4 to a word
RE0, RE1  RM_IHPSG13_1P_256x32_c2_bm_bist   partial codewords of slots 0-3 and 4-7
========  ================================  ===============================================

The wrappers tie the BIST inputs low and ``A_DLY`` high, and register every
DOUT bit in a flop with no logic in between. At the slow corner the 512x64
clock-to-output is 6.33 to 6.48 ns at the layout's slews and loads, 6.8 ns
with the 5% derate. That fits the 7.76 ns left after uncertainty at 125 MHz
but not the 6.47 ns at 150 MHz, so the capture flops sit at the macro's pin
edge and each macro is clocked ahead of them by the lead that the section
Timing grades plans.

Clocks, resets and modes
------------------------

=========  ========  ==========  ===================================================
Clock      Port      Period      Domain
=========  ========  ==========  ===================================================
core       ``clk``   8.0 ns      everything but the register block (6.666 ns in
                                 the 150 MHz grade)
fabric     ``hclk``  10.0 ns     ``rmdec_ahb_regs`` and the fabric side of crossings
shift      both      40.0 ns     mode ``shift``
=========  ========  ==========  ===================================================

The two clocks are asynchronous. Each crossing is bounded to one core period
by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``:
8.0 ns in the 125 MHz grade's functional mode, and 6.666 ns in the 150 MHz
grade's and in the shift mode that both grades share.

================================  =================================================
Crossing                          Scheme
================================  =================================================
RUN, fabric to core               2-flop synchronizer, sent one ``hclk`` cycle
                                  after the RUN register
CODE, fabric to core              qualified by RUN: a copy that no reset clears,
                                  loaded at the edge at which RUN rises
Codeword done, core to fabric     toggle through a 2-flop synchronizer; the status
                                  word (metric of slot 0) is held from the toggle
                                  until the next one
BUSY, core to fabric              2-flop synchronizer
Core reset to fabric              2-flop synchronizer of ``rst_n``
Fabric reset to core              reset synchronizer of ``hresetn``
================================  =================================================

- ``rst_n`` resets the core. It is asserted asynchronously and released through
  ``rmdec_reset_sync``. ``hresetn`` is released in step with ``hclk`` and
  resets the register block directly. The core's copy of ``hresetn`` and the
  fabric's copy of ``rst_n`` go through synchronizers.
- RUN is a level that the core follows. The core takes CODE when it sees RUN
  rise, in the ingest, and again when a core reset ends with RUN at 1; every
  frame carries its code to the sequencer.
- The core reads a copy of CODE in the register block (``code_r_run_q``,
  ``code_m_run_q``), which is loaded at the ``hclk`` edge at which RUN rises and
  is cleared by no reset. RUN goes to the core from ``run_send_q``, one cycle
  after the RUN register, so the copy has settled before the core can see the
  rise, and the core takes it two ``clk`` edges or more after that. The copy
  changes again only at the next rise, which needs RUN at 0 for 15 ``hclk``
  cycles and the core's BUSY back at 0. A fabric reset therefore leaves the
  core the code that was selected when RUN rose, however it meets a start or a
  core reset: the core decodes no frame of that run, or frames of that code.
- The copy's load is decided from two registers that no reset clears either
  (``start_write_q``, the data phase of a CTRL write, and ``start_ready_q``, RUN,
  its hold and CODE allowing a start). A fabric reset reaches the load only
  through the fabric's copy of BUSY, which it sets, so it can stop a load but
  never make one. A reset that meets the very edge at which RUN rises can leave
  the copy torn, but it also holds ``run_send_q`` at 0 over the next edge, since
  it lasts 8 ``hclk`` cycles or more, so that run never reaches the core and the
  next rise loads the copy again.
- While RUN is 0, ``llr_ready`` is 0. When RUN falls, the ingest finishes the
  frame in progress. A beat taken after that frame's last beat (``llr_ready``
  can stay 1 for one cycle) stays in the skid buffer as beat 0 of the next run,
  starts no frame, and does not hold BUSY.
- BUSY is 1 from the rise of RUN until RUN is 0 and every accepted frame has
  been decoded and its message sent. A write of RUN = 1, or of CODE, while BUSY
  is 1 is ignored. After a fabric reset the fabric's copy of BUSY is 1 until the
  synchronizer has settled.
- A core reset drops everything in flight and empties both frame buffers, with
  ``llr_ready`` and ``msg_valid`` low throughout. The fabric sets the sticky
  CORE_RESET bit. After the reset the core waits for RUN and starts at beat 0,
  so the LLR source and the message consumer restart at a frame boundary. A
  message cut by the reset ends without ``msg_last``.
- A fabric reset clears the registers and RUN, but not the core's copy of
  CODE. The core finishes the frame in progress as after a stop.
- After either reset the fabric loads its copy of the done toggle from the
  synchronized toggle, without raising an event, until the core is out of reset
  and the synchronizer has settled (4 ``hclk`` cycles after both resets are
  released). No reset creates a done event.
- Minimum reset lengths: ``rst_n`` low for 8 ``clk`` cycles and 4 ``hclk``
  cycles; ``hresetn`` low for 8 ``hclk`` cycles and 4 ``clk`` cycles. These
  cover the 2-flop synchronizers and the 4-stage pipelines that each reset
  clears.

Modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en``
are 1 by case analysis and both clocks run at 40 ns. ``test_mode`` bypasses the
reset synchronizers. Clock gates are sg13g2_slgcp_1 in ``rmdec_clock_gate``
with ``scan_en`` on the test enable. There are 16 scan chains, 0 to 14 on
``clk`` and 15 on ``hclk``. Flops are swapped for scan flops after the
floorplan and stitched after global placement, the flops behind one clock gate
in one run, so that few hops cross between branches of the tree; no chain ends
on a synchronizer's first stage. Until stitching, ``scan_out`` is tied low in the
RTL.

Timing grades
-------------

One layout is sold at two grades. It is built on the 150 MHz grade's
constraints and signed off on both, each with its own limits.

=========================  ====================  ====================
Budget                     125 MHz grade         150 MHz grade
=========================  ====================  ====================
``clk`` period             8.0 ns                6.666 ns
Setup / hold uncertainty   0.24 / 0.05 ns        0.20 / 0.05 ns
LLR port, each way         5.2 ns (65%)          4.333 ns (65%)
Message port, each way     3.6 ns (45%)          3.0 ns (45%)
AHB port (``hclk``)        5.0 ns of 10.0 ns     5.0 ns of 10.0 ns
Crossings and ``rst_n``    8.0 ns                6.666 ns
Shift mode                 40 ns, bounds 6.666   40 ns, bounds 6.666
Power goal (bench)         56.3 mW at 125 MHz    67.5 mW at 150 MHz
=========================  ====================  ====================

The port budgets of the 150 MHz grade keep each port's share of the period
at 125 MHz, and the power goal keeps the energy per cycle (56.3 mW x 8.0 /
6.666 ns). One shift SDC with 6.666 ns bounds serves both grades.

Where 150 MHz failed
~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed layout, timed on its extracted parasitics under the
150 MHz SDC at the slow corner (``scripts/report_timing.tcl``, run 18), and
its netlist placed under the same SDC (ideal clocks, placement estimate):

=========================  ===================  ===================
Class                      Routed: WNS, ends,   Placed: WNS, ends,
                           TNS                  TNS
=========================  ===================  ===================
Overall                    -0.281, 419, -15.1   -0.653, 888, -381.1
SRAM read                  -0.062, 342, -8.4    -0.653, 512, -329.1
Pruner to message store    -0.281, 32, -4.3     met
Pruner to re-encoder       +0.089               met
Other (engines, others)    -0.185, 41, -1.9     met
Lanes to stage banks       -0.030, 2, -0.04     +0.499
SRAM enables               +2.016               +1.694
AHB in (``hresetn``)       -0.191, 2, -0.38     -0.337, 2, -0.68
Survivor loop              +0.231               +0.684
LLR capture / ready        +0.673 / +0.861      +1.143 / +0.480
Message in / out           +1.144 / +2.156      +0.493 / +2.149
Crossings, core reset      +4.441 or more       +4.499 or more
Shift (all classes)        +1.019               +2.934
=========================  ===================  ===================

Each failing class, what limits it, its fix, and the slack that the new
base of run 18 keeps at 150 MHz (our timer on the hand-off SPEF, slow
corner, the same +0.134 ns overall as the sign-off):

- SRAM read. The 512x64 read takes 6.80 ns of clock-to-output with the
  derate and 0.33 ns of capture flop setup, against a lead of 0.48 to
  0.66 ns. Fix: a larger clock lead by the tree on the stage banks only
  (below), planned to give about +0.1 ns. Release 1.2 keeps +0.134 ns, and
  the read is its worst path.
- Pruner to message store, pruner to re-encoder and the other 41 ends. Weak
  cells (x1) drive long wires at slews of 1.2 to 1.6 ns, and each such stage
  takes 1.0 to 1.3 ns. Fix: sizing and buffering of those drivers, by
  holding every net to 0.8 ns of slew in the layout's repairs, and repair at
  the 150 MHz period. Release 1.2 keeps +0.460 ns to the message store and
  +0.600 ns to the re-encoder.
- Lanes to stage banks. The ``write_sel`` fan-out to 64 data pins a bank,
  and a larger lead takes another 0.3 ns from it. Fix: repair at the
  150 MHz period, with duplication of the select register per bank as the
  next step had that fallen short. Release 1.2 keeps +1.051 ns.
- AHB in. ``hresetn`` reaches the core's copy of the fabric reset
  synchronizer through five buffers of the fabric reset tree (1.06 ns) after
  its 5.0 ns input delay and 0.58 ns of reference latency. Fix: placement and
  repair at the 150 MHz bound, which take the synchronizer's branch off the
  tree. Release 1.2 keeps +0.765 ns.
- SRAM enables need no fix: they keep +2.147 ns at 150 MHz under the lead.
- Core reset in the shift mode. Not failing on release 1.1 (+1.019 ns), but
  a trial repaired on the functional mode alone missed it by 0.35 ns: with
  ``test_mode`` at 1, ``rst_n`` reaches every flop through the reset tree,
  which only the shift mode times. Fix: the repairs after the tree time the
  shift mode too. Release 1.2 keeps +1.466 ns.

No class called for an RTL change. The survivor loop keeps +0.822 ns and the
pruner its four cycles.

SRAM clock lead
~~~~~~~~~~~~~~~

Every SRAM is clocked ahead of its read data flops, because its read takes
most of a cycle at the slow corner. One layout serves the 125 MHz grade and
the 150 MHz grade (``clk`` at 6.666 ns with 0.20 ns setup uncertainty), so
each SRAM group has one lead that both grades meet. We state a lead as the
read check sees it at the slow corner: the read data flop's early clock,
credited with the common path of the tree, less the SRAM's late clock. The
SRAM hangs on its read data flops' own branch of the tree, so the other
checks see the same branch under their own derates:

- the input setup checks at the slow corner see 1.05 / 0.95 = 1.105 times
  the lead,
- the fast corner's checks see 0.41 to 0.43 of the slow branch delay, late
  for the read data hold and early for the input hold,
- the flops that launch the SRAM inputs sit elsewhere on the tree. We allow
  them 0.20 ns later (slow) and 0.10 ns earlier (fast) than the read data
  flops. On release 1.1.1 the worst path of each pin class showed up to
  0.19 ns and 0.08 ns.

The read needs a lead of at least 1.05 x clock-to-output + wire + flop setup
- (period - uncertainty). The clock-to-output is taken at the worst clock
slew and read data load of the group on release 1.1.1, and the setup is that
of the read data flops (sg13g2_sdfrbpq_1 and _2). We allow 12 ps of wire,
ten times the longest read data wire of release 1.1.1 (1.2 ps), because the
flops sit at the pin edge and a new placement can move one a row further off.

=======  ==================  ===============  ==========  ==========  ============  ================  ==================
Group    Memories            Clock-to-output  Need,       Need,       Planned lead  Read slack at     Read data hold at
                             (slow)           125 MHz     150 MHz                   150 MHz           the fast corner
=======  ==================  ===============  ==========  ==========  ============  ================  ==================
512x64   S0-S7               6.33-6.48 ns     -0.61 ns    0.69 ns     0.80-0.90 ns  +0.11 ns          +1.83 ns
256x32   FB0, FB1, RE0, RE1  5.06-5.21 ns     -1.94 ns    -0.65 ns    0.45-0.75 ns  +1.10 ns          +1.45 ns
=======  ==================  ===============  ==========  ==========  ============  ================  ==================

- 512x64. Only the 150 MHz grade needs a lead, 0.69 ns. We plan 0.80 to
  0.90 ns on every bank. The lower bound keeps 0.11 ns over the need for the
  spread between banks (0.07 ns on release 1.1.1, where every bank hangs at
  the same point of its branch) and for routing changes. The upper bound
  limits what the input paths give up. Release 1.1.1's banks have 0.59 to
  0.66 ns, so at 150 MHz the timer reads -0.06 ns on S5 and fails seven of
  the eight banks (S1 passes by 7 ps). Each bank hangs on its read data
  gate's clock input, the lowest point that does not gate its writes, and
  one level higher is not enough for six of them, so the tree stage climbs
  until each bank has its lead.
- 256x32. The read needs no lead at either grade. The lead cannot go below
  the data gate's clock input (0.47 to 0.59 ns on release 1.1.1), and the
  input hold lives on what the lead gives, so we keep the release's 0.45 to
  0.75 ns.
- The tree stage measures its leads as late arrivals on the placement
  estimate, and plans 0.95 ns there for the 512x64 banks and 0.30 ns for the
  256x32 memories (which their gates' clock inputs already give). On release
  1.1.1 that figure was 0.05 to 0.10 ns above the routed lead of this section
  on every SRAM.

The input pins then keep the time below. Setup is the slow model's at the
worst input slew of that pin on release 1.1.1, hold the fast model's at its
smallest slew, both at the worst clock slew of the group's SRAM pins. "Keeps"
is the latest arrival at the pin after the launch clock edge, the launch
flop's clock-to-output included (0.38 to 0.39 ns late at the slow corner),
with the planned lead's upper bound. "Hold path" is the least early arrival
after the launch clock edge, with the lower bound. The launch flop's own
clock-to-output gives 0.11 ns of it at the fast corner. The stage banks tie
``A_BM`` high.

=======  ==========  ====  ============  ===========  ================  ================  ============
Group    Pin         Edge  Setup (slow)  Hold (fast)  Keeps, 125 MHz    Keeps, 150 MHz    Hold path
=======  ==========  ====  ============  ===========  ================  ================  ============
512x64   ``A_ADDR``  rise  -0.476 ns     0.336 ns     7.041 ns          5.747 ns          0.158 ns
512x64   ``A_ADDR``  fall  -0.345 ns     0.281 ns     6.910 ns          5.616 ns          0.103 ns
512x64   ``A_DIN``   rise  -0.461 ns     0.399 ns     7.026 ns          5.732 ns          0.221 ns
512x64   ``A_DIN``   fall  -0.362 ns     0.353 ns     6.928 ns          5.634 ns          0.175 ns
512x64   ``A_MEN``   rise  0.475 ns      0.174 ns     6.090 ns          4.796 ns          -0.004 ns
512x64   ``A_MEN``   fall  0.593 ns      0.160 ns     5.973 ns          4.679 ns          -0.018 ns
512x64   ``A_WEN``   rise  0.521 ns      0.177 ns     6.044 ns          4.750 ns          -0.001 ns
512x64   ``A_WEN``   fall  0.637 ns      0.162 ns     5.929 ns          4.635 ns          -0.016 ns
512x64   ``A_REN``   rise  0.170 ns      0.192 ns     6.395 ns          5.101 ns          0.014 ns
512x64   ``A_REN``   fall  0.353 ns      0.177 ns     6.213 ns          4.919 ns          -0.001 ns
256x32   ``A_ADDR``  rise  -0.553 ns     0.359 ns     7.284 ns          5.990 ns          0.324 ns
256x32   ``A_ADDR``  fall  -0.419 ns     0.301 ns     7.150 ns          5.856 ns          0.267 ns
256x32   ``A_DIN``   rise  -0.562 ns     0.352 ns     7.293 ns          5.999 ns          0.317 ns
256x32   ``A_DIN``   fall  -0.515 ns     0.325 ns     7.246 ns          5.952 ns          0.291 ns
256x32   ``A_BM``    rise  -0.559 ns     0.341 ns     7.290 ns          5.996 ns          0.306 ns
256x32   ``A_BM``    fall  -0.512 ns     0.315 ns     7.243 ns          5.949 ns          0.280 ns
256x32   ``A_MEN``   rise  0.474 ns      0.167 ns     6.258 ns          4.964 ns          0.133 ns
256x32   ``A_MEN``   fall  0.591 ns      0.152 ns     6.140 ns          4.846 ns          0.117 ns
256x32   ``A_WEN``   rise  0.503 ns      0.174 ns     6.228 ns          4.934 ns          0.139 ns
256x32   ``A_WEN``   fall  0.617 ns      0.161 ns     6.114 ns          4.820 ns          0.127 ns
256x32   ``A_REN``   rise  0.137 ns      0.186 ns     6.594 ns          5.300 ns          0.151 ns
256x32   ``A_REN``   fall  0.326 ns      0.171 ns     6.406 ns          5.112 ns          0.136 ns
=======  ==========  ====  ============  ===========  ================  ================  ============

The enables are the tightest pins. ``A_WEN`` and ``A_MEN`` falling have a
setup of 0.59 to 0.64 ns at their slews and keep 4.64 to 4.85 ns at
150 MHz, about 1.1 ns less than address and data, whose setup is negative.
``A_REN`` (the inverse of the write enable in the wrappers) comes next.
Release 1.1.1's own paths tell a different story. Taking the timer's slack
at 125 MHz, less the shorter period and the larger lead, the enable paths
keep over 1.6 ns of slack at 150 MHz. The class that does not fit is the
lanes' write data into the stage banks: 1.26 ns of slack at 125 MHz becomes
about -0.03 ns at 150 MHz with the release's lead and about -0.36 ns with
the planned one. The 150 MHz grade therefore needs those paths about
0.4 ns shorter.

The figures rest on the kit's SRAM models at the slow and fast corners and
on clock slews, input slews and read data loads read with the timer from
release 1.1.1's routed layout, so a new tree or placement moves them. The
models leave these points open:

- They give no minimum cycle time, only a 0.4 ns minimum clock pulse. They
  do not say whether a 512x64 macro accepts a 6.666 ns cycle at the slow
  corner, where its access takes up to 6.48 ns.
- ``A_DLY`` has no timing arc and no condition, so the models do not say
  which delay setting they describe. The wrappers tie it high.
- The address check applies only in an enabled access, and the data and
  mask checks only in a write. The timer and this budget apply them in
  every cycle.
- The SRAM models measure slews between 30% and 70% with a slew derate of
  0.5, and the cells between 20% and 80%. The timer converts between the
  two, and every slew at an SRAM pin here is in the SRAM models' measure. On
  nine checks and delays of release 1.1.1 the budget's table lookups agree
  with the timer's within 0.1 ps.
- The fast SRAM models are characterized at -55 C and the cells at -40 C.

``scripts/sram_budget.py`` reads the models and writes these figures, with
the setup and hold at the table's first and last data slew and at a typical
slew (0.18 ns slow, 0.065 ns fast), to ``scripts/sram_budget.txt``. It stops
with an error when a model, pin or table it needs is missing or unreadable.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, with a core of (standard-cell
area + SRAM area) / 0.62, taken after the scan swap and with the spares, before
the clock tree and repair. The eight banks ring the lane array with every pin
edge facing it. The core was derived at the RTL freeze (commit 7ae0752) as
6,100 sites by 516 rows, 2928.0 x 1950.5 um, and is held at that size since:
release 1.1's RTL derives 2932.8 x 1954.3 um and starts at 62.3% in the held
core.

- S0, S1 and S2 along the north edge (R0, pins down), S3, S4 and S5 along the
  south edge (MX, pins up), flush with the core edge, with routing channels of at
  least 50 um between neighbours and no cells in them.
- S6 at the west end and S7 at the east end, turned so that their pins face the
  centre.
- FB0 and FB1 by the ingest at the west end beside the LLR pins; RE0 and RE1
  at the east end by the message unit and its pins.
- Lanes, crossbar, pointer tables and sequencer in the centre; leaf engines and
  pruner east of centre; the register block below the north row under the AHB
  pins.
- 40 um halos around every SRAM.

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: images/rmdec_units.png
   :width: 100%

The picture is run 10's placement coloured by unit (``make units-picture``),
with the SRAMs named. The ingest sits between FB0 and FB1 at the LLR pins,
the re-encoder between RE0 and RE1 and the message unit between RE1 and S7
at the message pins, and the register block under the AHB pins, as planned.
The lanes fill the middle, with the stage-memory crossbar inside them. The
placer did not keep the leaf engines east of centre: engine 0 lies in the
north-west, engine 1 in the south-west by S6 and S3, and engine 2 in the
north-east by S2, with the pruner north of centre between engines 0 and 2.
The engines read the lanes and write the pruner, whose paths close with
0.9 ns or more at the slow corner in run 10, so the floorplan was not
constrained further.

Derivation
~~~~~~~~~~

The core is derived from the areas that the floorplan stage measures on the
synthesized netlist of the frozen RTL, with every flop counted at its scan
twin's size:

=================================  ==========================
Item                               Area
=================================  ==========================
Standard cells after scan swap     2,102,494 um\ :sup:`2`
Spare allowance (2% of the cells)  42,050 um\ :sup:`2`
SRAMs (8 x 512x64, 4 x 256x32)     1,398,773 um\ :sup:`2`
Sum, divided by 0.62               5,711,000 um\ :sup:`2`
Core at 1.5:1                      2928.0 x 1950.5 um
Die with its margins               2948.2 x 1973.2 um, 5.817 mm\ :sup:`2`
=================================  ==========================

- A 512x64 bank is 784.5 x 191.3 um and a 256x32 memory 416.6 x 118.8 um.
  Three banks and two channels span the core's width: 3 x 784.5 um leaves
  574 um, so each channel between north or south banks is 287 um wide, well
  above the 50 um minimum, and the 40 um halos leave at least 207 um of it
  for routing.
- The turned end banks are 191.3 um wide and 784.5 um tall. Each end column
  holds a bank row's edge, a turned bank, two 256x32 memories and three
  100 um gaps, which leaves 246 um between the two memories for the port.
- Where a column gap faces a pin edge (S3 under S6, S0 over FB1, S5 under
  RE0, S2 over S7), the 100 um hold two 40 um halos and 20 um of rows. The
  read data flops of that pin edge sit in these rows, in line with their
  pins. With a 60 um gap the halos met, and those flops were placed up to
  165 um away, which broke the read data pins' capacitance limit (run 05).
- The gaps between two edges without pins (S6 and FB0, RE1 and S7) are
  routing channels with a placement blockage, as are the gaps in the rows.
- The spare sets are set by the 100 um reach, not by the 2% minimum: sets are
  added where the row point farthest from any set lies, weighted towards the
  ingest, the pruner and the register block, until every row point is within
  90 um (10 um of margin). On run 10's floorplan, the revision A base, that
  takes 341 sets of 58,984 um\ :sup:`2` with the extra cells that revision B
  needs (see Revision B), 2.66% of the 2,214,352 um\ :sup:`2` of placed
  logic, and the measured starting utilization is 62.3%. After legalization
  the farthest row point lies 96.5 um from the middle of its nearest set.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7ae0752 with ``LEAF_ENGINES = 3``. The outline
above (core 2928.0 x 1950.5 um, die 2948.2 x 1973.2 um) is fixed in the
floorplan from then on. A later RTL change needs a reason from a report, a
review finding or a failing test, and the commit that makes it gives that
reason.

Signals use Metal1 to Metal5. The grid is Metal1 rails, TopMetal1 and
TopMetal2 stripes (the block's supply pins), with Metal5 stripes over the
SRAMs crossing their Metal4 pins. VDDARRAY joins VDD. The static drop stays
within 3% per rail. TopMetal2 lines wider than 5 um keep 5 um apart where they
run side by side for over 50 um.

Revision B
----------

Revision B is a metal-only change on spare cells of revision A's final
layout. Its behaviour at the ports is in the interface specification
(Revision B). In short:

1. A beat is taken when ``llr_valid`` is 1 and ``llr_ready`` was 1 in the
   cycle before, ready falls when fewer than 4 skid entries are free, and
   while RUN is 0 ready is never 1 in two cycles in a row.
2. A sticky write-one-to-clear STATUS bit TIE (bit 4) is set by the done event
   of a codeword whose final metrics of slots 0 and 1 are equal while slot 1
   is valid. The core takes the flag with the done strobe and holds it until
   the next one, as it holds METRIC.

The RTL changes are the patches in ``eco/`` (``llr_ready.patch``,
``tie.patch``, and the bench's ``llr_ready_tb.patch`` and ``tie_tb.patch``),
which make applies to a copy under ``build/revb``. The LLR patch builds alone,
since TIE awaits the customer's approval.

Logic that changes
~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL, compared with revision A register by register,
gives four new registers and four whose next state changes. Everything else
is equal.

==============================  =====================  =====  ============================
Register                        Change                 Clock  Reset
==============================  =====================  =====  ============================
``u_ingest.ready_prev_q``       new: ``ready_q`` one   clk    core reset
                                cycle later
``u_ingest.ready_q``            threshold 4 free, and  clk    core reset
                                the stop tail
``u_ingest.beat_q``,            take on                clk    core reset; the entries have
skid clock-gate enables         ``ready_prev_q``              none
``u_ingest.ready_run_prev_q``   new: ``ready_run_q``   clk    core reset
                                one cycle later
``u_ingest.beat_run_q``         the grant of the       clk    core reset
                                ready that admitted
                                the beat
``u_cdc.tie_hold``              new: the tie flag,     clk    fabric reset in the core
                                loaded by                     (as ``metric_hold``)
                                ``cw_done_d`` on the
                                ungated clock
``u_ahb_regs.tie_q``            new: STATUS bit 4      hclk   ``hresetn``
``u_ahb_regs.hrdata_q[4]``      reads TIE for STATUS   hclk   ``hresetn``
==============================  =====================  =====  ============================

The change reads these revision A registers and ports, and nothing else:

- LLR port: ``u_ingest.occupancy[3:0]`` (their D inputs, the next
  occupancy), ``u_ingest.ready_q`` (its output and its old D input),
  ``u_cdc.u_run_sync.q`` (RUN in the core), and the loads of ``ready_q``
  in the ingest other than the ``llr_ready`` port and the scan chain: the
  input of ``beat_q`` and the skid entries' enable decode. The grant reads
  ``u_ingest.ready_run_q`` (its output) and takes the D input of
  ``u_ingest.beat_run_q``.
- TIE: ``u_pruner.metric[0..33]`` (slots 0 and 1), ``u_pruner.slot_valid[1]``,
  ``u_cdc.cw_done_d``, ``u_cdc.u_done_sync.q``, ``u_cdc.done_prev``,
  ``u_cdc.settle[2:0]``, ``u_ahb_regs.write_pending_q``,
  ``u_ahb_regs.write_reg_q[2:0]`` and the D input of ``hrdata_q[4]``, and the
  ports ``haddr[11:2]``, ``hwrite``, ``hsel``, ``hready``, ``htrans[1]`` and
  ``hwdata[4]`` (unread in revision A).

Gates on spares
~~~~~~~~~~~~~~~

Each change is written as a list of spare gates in the names of these
registers and ports (``eco/llr_ready.gates``, ``eco/tie.gates``): 9 cells for
the LLR port and 69 for TIE, among them 4 spare flops. The nets of revision A
are found from the register and port names at the time of the ECO, never by
a generated net name. A register whose reset value is 1 is kept by synthesis
as its complement in a flop that resets to 0 (``write_reg_q``, which resets
to 7): the gate list reads such a register as ``qbar:``, and the mapping
refuses a plain read of it. A port is read at the output of its input
buffer; ``hwdata[4]``, unread in revision A and so without a buffer, gets
two spare inverters as its first stage. ``flow/revb_map.py`` places each gate on the nearest
free spare that can serve it: the cell of that function, or a nand2, nor2 or
xor2 with one input on its set's tie as an inverter, or an a21oi as a nor2.
Gates go near the mean of their inputs and loads, in two passes. A spare flop
keeps its clock and scan connections, takes the reset from the nearest flop
on the same reset tree whose leaf has a load free under Liberty's fanout limit
of 8, and is chosen on the clock the gate needs:
``ready_prev_q``, ``ready_run_prev_q`` and ``tie_hold`` on ungated clk leaves by their loads,
``tie_q`` on an hclk leaf by the register block.

Revision A's spare mix was changed for this before the base was frozen. The
17-bit equality needs 17 xor2 among the pruner's metric registers, which lie
over about 230 x 400 um and held 13 sets, so each set in the pruner's box has
two more xor2. The STATUS read decode takes 14 AHB inputs and needs 14 nor2
and 9 nand2 by the register block, where 6 sets held 12 of each, so each set
in the register block's box has two more nand2, two more nor2 and an
inverter. The spares then take 2.66% of the cells in run 10 (2.58% on run
08's floorplan), and every row point stays within 100 um of a set.

``make revb-plan`` makes the edits on the final database, routes the touched
nets globally and reports the slack through every spare used, setup at the
slow corner and hold at the fast corner, from global-route parasitics. The
table below is the plan on run 20's layout, the revision A base, under the
flow's constraints of the 150 MHz grade. No new path is short enough to need
hold margin from spares: the new flop-to-flop paths (``ready_q`` to
``ready_prev_q`` through the existing repeaters, ``ready_run_q`` to
``ready_run_prev_q`` to ``beat_run_q``, and ``tie_hold``'s own feedback
through its mux) keep at least 0.14 ns at the fast corner. The worst setup
slack, 1.35 ns, is on the ready threshold, from ``occupancy`` to
``ready_q``. The table is generated by ``make revb-table`` from that plan.

.. include:: revb_mapping.rst
