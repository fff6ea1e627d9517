Pileus-RMDEC interface
======================

The block takes frames of channel LLRs on its LLR port, decodes each with the
code that was selected when RUN rose, and sends each decoded message on its
message port. Software selects the code, starts and stops the block, and reads
status over AHB-Lite. Everything below is what is seen at the ports.

Ports
-----

=====================  ====  =======  =====  ==================================================
Port                   Dir   Width    Clock  Function
=====================  ====  =======  =====  ==================================================
``clk``                in    1        -      core clock, 125 MHz
``rst_n``              in    1        -      core reset, active low, asynchronous assertion
``llr_valid``          in    1        clk    a beat is offered
``llr_data``           in    32       clk    four LLRs; byte q is LLR ``4t + q`` of beat t
``llr_ready``          out   1        clk    the block takes a beat at an edge where valid
                                             and ready are 1
``msg_valid``          out   1        clk    a message word is offered
``msg_data``           out   32       clk    message word
``msg_last``           out   1        clk    last word of a message
``msg_ready``          in    1        clk    the consumer takes the word
``hclk``               in    1        -      fabric clock, 100 MHz
``hresetn``            in    1        hclk   fabric reset, active low, released on ``hclk``
``hsel``               in    1        hclk   AHB-Lite slave select
``haddr``              in    12       hclk   byte address
``htrans``             in    2        hclk   transfer type
``hwrite``             in    1        hclk   write
``hsize``              in    3        hclk   transfer size
``hburst``             in    3        hclk   burst type (not used)
``hprot``              in    4        hclk   protection (not used)
``hwdata``             in    32       hclk   write data
``hready``             in    1        hclk   previous transfer done
``hreadyout``          out   1        hclk   always 1: no wait states
``hresp``              out   1        hclk   always 0: OKAY
``hrdata``             out   32       hclk   read data
``irq``                out   1        hclk   interrupt, active high, level
``test_mode``          in    1        -      1 in scan test: bypasses the reset synchronizers
``scan_en``            in    1        -      1 to shift the scan chains
``scan_in``            in    16       -      scan chain inputs (chain 15 on ``hclk``)
``scan_out``           out   16       -      scan chain outputs
=====================  ====  =======  =====  ==================================================

In functional use ``test_mode`` and ``scan_en`` are 0.

LLR port
--------

A frame of RM(r,m) is ``2^m / 4`` beats; beat ``t`` carries channel LLRs
``4t`` to ``4t+3``, LLR ``4t + q`` in bits ``8q + 7 .. 8q``, as 8-bit two's
complement (positive means bit 0 is more likely; -128 is taken as -127). There
is no frame marker: frames follow each other back to back, and the first beat
after RUN rises is beat 0 of a frame.

- ``llr_ready`` is 0 while the core is in reset and while RUN is 0 (see below).
  It is 0 in a cycle when fewer than 2 skid entries are free after the edge
  that begins it, a beat taken at that edge not yet counted. It comes from a
  flop.
- When RUN falls in the middle of a frame, the block takes the rest of that
  frame and then lowers ``llr_ready``. Because ready is registered, a beat can
  be taken in the cycle after the frame's last beat. That beat is kept as beat
  0 of the next run; it starts no frame and does not hold BUSY.
- After RUN falls mid-frame the source must deliver the rest of that frame.
  Until it does BUSY stays 1, and only ``rst_n`` drops the partial frame.
- With both frame buffers full, the skid buffer fills and ``llr_ready`` falls
  until a buffer is released.

Message port
------------

Each decoded codeword gives one message of ``ceil(k/32)`` words, where ``k`` is
the code's message length (table below). Bit ``b`` of word ``w`` is message bit
``32w + b``; bits at or beyond ``k`` are 0. ``msg_last`` marks the last word.
Once ``msg_valid`` is 1, the word and ``msg_last`` hold until it is taken.
``msg_ready`` may stay low for any time; decoding then stops before it would
overwrite an unsent message, and no message is lost.

====  ====  ====  ====  ====  ====
k     m=6   m=7   m=8   m=9   m=10
====  ====  ====  ====  ====  ====
r=0   1     1     1     1     1
r=1   7     8     9     10    11
r=2   22    29    37    46    56
r=3   42    64    93    130   176
====  ====  ====  ====  ====  ====

Messages leave in the order of their frames. A core reset ends a message in
progress without ``msg_last``.

An RM(3,10) codeword takes at most 3,000 ``clk`` cycles at three leaf engines
and 5,000 at one, from the edge that takes its last beat to its first message
word with ``msg_ready`` at 1, and between messages at full rate.

Registers
---------

Registers are 32 bits wide, at word addresses. Every access is taken as a 32-bit
access whatever ``hsize`` says, and ``haddr[1:0]`` are ignored. Reads of unused
bits and of unused addresses return 0; writes to them are ignored. Every
transfer completes with no wait state and an OKAY response.

=======  ==========  ====  =========================================================
Offset   Name        Type  Reset
=======  ==========  ====  =========================================================
0x000    CTRL        RW    0x00000000
0x004    CODE        RW    0x00000A03 (RM(3,10))
0x008    STATUS      mix   0x00000001 (BUSY is 1 until the core's state is known)
0x00C    COUNT       RO    0x00000000
0x010    METRIC      RO    0x00000000
=======  ==========  ====  =========================================================

CTRL

=====  ==============  ===========================================================
Bit    Field           Function
=====  ==============  ===========================================================
0      RUN             1 starts decoding. A write of 1 is ignored while BUSY is 1
                       (the enables are written). A write of 1 with an unsupported
                       CODE sets ERROR and leaves RUN at 0.
1      DONE_IE         DONE drives ``irq``
2      ERROR_IE        ERROR drives ``irq``
3      CORE_RESET_IE   CORE_RESET drives ``irq``
=====  ==============  ===========================================================

CODE

=======  =====  ==========================================================
Bits     Field  Function
=======  =====  ==========================================================
1:0      R      order r, 0 to 3
11:8     M      log2 of the length, 6 to 10; other values are unsupported
=======  =====  ==========================================================

A write is ignored while RUN or BUSY is 1. The core takes CODE at the rise of
RUN; a change of code needs a stop (RUN = 0), BUSY to fall, the write, and RUN = 1.
A fabric reset returns CODE to its reset value, but the core keeps the code that
was selected when RUN rose.

STATUS

====  ===========  ====  ==========================================================
Bit   Field        Type  Function
====  ===========  ====  ==========================================================
0     BUSY         RO    decoding or a message pending (from the rise of RUN until
                         RUN is 0 and every accepted frame's message has been sent)
1     DONE         W1C   a codeword has been decoded (set at its last prune)
2     ERROR        W1C   RUN was written to 1 with an unsupported code
3     CORE_RESET   W1C   the core has been reset (set in every ``hclk`` cycle in
                         which ``rst_n`` is seen low, so a clear during the reset
                         does not hold)
====  ===========  ====  ==========================================================

A sticky bit that is set by an event and cleared by a write in the same cycle
stays set. ``irq`` is the registered OR of each sticky bit with its enable.

COUNT holds the number of codewords decoded since the fabric reset, wrapping at
2^32. METRIC bits 16:0 hold the final path metric of the best path of the last
decoded codeword (0 after a fabric reset); COUNT and METRIC change together with
DONE.

Read after write
~~~~~~~~~~~~~~~~

A read returns the registers as they stand in its address phase: a write to
another register in that cycle, and an event of that cycle, show in the next
read. A read whose address phase is the data phase of a write to the same
register returns the value after that write, with write-one-to-clear applied
and with any event of that cycle included. BUSY is read as it stands in the
address phase, also after a write to STATUS.

Latencies
~~~~~~~~~

Each bound is counted in whole cycles from the edge named, and includes one
cycle for a synchronizer's first stage to settle.

- The core follows a write of RUN at most 1 ``hclk`` cycle plus 3 ``clk``
  cycles after the edge that ends its data phase, and ``llr_ready`` can rise at
  the next ``clk`` edge, within 6 ``clk`` cycles at either grade.
- DONE, COUNT and METRIC change at the same ``hclk`` edge, at most 4 ``hclk``
  cycles after the codeword's first message word is offered. They can change
  before it, while ``msg_ready`` holds an earlier message.
- BUSY reads 0 in a read whose address phase begins at least 15 ``hclk`` cycles
  after the edge at which RUN fell and at least 8 ``hclk`` cycles after the
  ``clk`` edge at which the last message word was taken.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Reset
     - Effect
     - Minimum low time
   * - ``rst_n``
     - The core drops every frame and message in flight and empties both
       frame buffers. ``llr_ready`` and ``msg_valid`` are 0 from assertion
       until the core runs again. The registers keep their values and
       CORE_RESET is set. After release the core waits for RUN and starts at
       beat 0. A codeword counts, with DONE and METRIC, when its last prune
       comes at least 2 ``clk`` cycles before ``rst_n`` falls, even though the
       reset cuts its message, and does not count when it comes later; within
       one ``hclk`` cycle of that boundary either outcome can occur.
     - 8 ``clk`` and 4 ``hclk`` cycles
   * - ``hresetn``
     - Registers, RUN and ``irq`` clear. The core finishes the frame in
       progress as after a stop and sends its message, in the code that was
       selected when RUN rose. A codeword that completes after the fabric has
       settled raises DONE and counts as usual.
     - 8 ``hclk`` and 4 ``clk`` cycles

- No port accepts a transfer while the logic behind it is in reset: ``llr_ready``
  is 0 during a core reset, and the AHB slave is held in reset by ``hresetn``.
- An AHB transfer whose address phase is in the first ``hclk`` cycle after
  ``hresetn`` rises completes normally.
- No reset alone raises DONE or increments COUNT: after either reset the fabric
  re-reads the core's done toggle without taking it as an event, until 4 ``hclk``
  cycles after both resets are released.
- After a fabric reset, BUSY reads 1 until the core's BUSY has crossed, so RUN
  can't be restarted while the core still finishes an old frame.

Requests that meet
------------------

=======================================  ===================================================
Case                                     Outcome
=======================================  ===================================================
RUN = 1 written while BUSY is 1          ignored; RUN keeps its value, and the enables
                                         are written
CODE written while RUN or BUSY is 1      ignored
RUN = 0 written mid-frame                the frame in progress completes and is decoded
W1C write and the same bit's event       the bit stays set
Write then read of one register          the read returns the new value
Core reset during a message              the message ends without ``msg_last``
Core reset in any cycle of the RUN       the core rereads RUN after the reset; CTRL keeps
crossing                                 RUN, and decoding starts with a new frame
Fabric reset in any cycle of the RUN     the core decodes no frame of that run, or frames
crossing, after a write of RUN = 1 or    of the code that was selected when RUN rose, and
after a core reset with RUN at 1         finishes as after a stop; CTRL and CODE read
                                         their reset values
Both resets together                     as each alone; no done event
Prune and pass start in one cycle in     the pointer table takes the prune and the pass
the stage memory                         start loads nothing, so no level of the pass is
                                         pointed at its own bank, the read selects and the
                                         read mask stay those of the pass before, and a
                                         read in that cycle enables the banks of that mask.
                                         The sequencer never issues both. The bench's RTL
                                         runs of ``make sim`` bind a check into the stage
                                         memory that stops a run in which both come
=======================================  ===================================================

Revision B
----------

Revision B changes the LLR port's handshake for a demapper that acts on a
registered copy of ``llr_ready``, and adds a TIE bit to STATUS. Everything
not named here is as in revision A. The two changes are separate, so a
revision B with the LLR port change alone is also defined: it has no TIE
bit, and STATUS bit 4 reads 0 as in revision A.

LLR port
~~~~~~~~

- A beat is taken at a ``clk`` edge when ``llr_valid`` is 1 in the cycle that
  ends there and ``llr_ready`` was 1 in the cycle before it. ``llr_ready`` in
  the same cycle takes nothing. A source that samples ready at each edge and
  drives valid from that copy therefore has each beat taken exactly once, at
  the first beat of a run and after every stall (case S1 of the design
  review).
- The source holds a beat on the port until it is taken. A beat offered in a
  cycle after a cycle with ``llr_ready`` at 0 is not taken.
- ``llr_ready`` is 0 in a cycle when fewer than 4 skid entries are free after
  the edge that begins it, a beat taken at that edge not yet counted. A beat
  can still be taken in the first cycle with ready at 0, and the 4 entries
  cover it, the two beats before it that the registered ready had already
  admitted, and the entry that the next beat is written to. The skid buffer
  never overflows.
- When RUN falls in the middle of a frame, the block takes the rest of the
  frame. While RUN is 0, ``llr_ready`` is never 1 in two cycles in a row, so
  the rest of a stopped frame is taken at up to one beat every other cycle,
  and at most one beat follows the frame's last beat. With ready taken from
  the cycle before, a ready that stayed 1 would let two beats follow it, and
  the skid buffer keeps only one for the next run. The beat that follows is
  kept as beat 0 of the next run, starts no frame and does not hold BUSY
  (case S4), as in revision A. The source continues the next run from the
  beat after it.
- At a frame boundary, the ready that admitted a beat decides whether it
  starts a frame, as in revision A: a ready raised while RUN was 1 starts one
  even when RUN has fallen by the edge that takes the beat. A RUN that the
  core sees for a single ``clk`` cycle raises ready for one cycle, and a beat
  taken on it starts a frame, which is then completed and decoded (case S7).
- The other rules of the LLR port hold as in revision A.

TIE
~~~

STATUS bit 4 is TIE, W1C, reset value 0. The reset value of STATUS stays
0x00000001.

==============================  ============================================================
Rule                            Behaviour
==============================  ============================================================
Set                             by the done event of a codeword whose final path metrics of
                                slots 0 and 1 are equal while slot 1 is valid, in the same
                                ``hclk`` cycle in which DONE is set
Slot 1 not valid                TIE is not set. Slot 1 is valid after every codeword, since
                                the first leaf gives slot 0 two candidates, so this is not
                                seen at the ports
No tie                          a codeword whose two best metrics differ leaves TIE as it is
Clear                           a write to STATUS with bit 4 set
Set and clear in one cycle      TIE stays set
Read after write                as for the other sticky bits: a read whose address phase is
                                the data phase of a write to STATUS returns TIE after that
                                write, with the clear applied and that cycle's event
                                included; a read and an event in the same cycle return the
                                value before the event
``hresetn`` alone               TIE is 0 and the flag held in the core for the next event is
                                0. A codeword that completes after the fabric has settled
                                sets TIE by its own metrics
``rst_n`` alone                 TIE keeps its value. The reset raises no done event, so it
                                sets no TIE; the held flag is reloaded at the next
                                codeword's done strobe, before its event crosses
Both resets                     TIE is 0 and no event follows
``irq``                         TIE does not drive ``irq``; the DONE event that carries it
                                does, through DONE_IE
==============================  ============================================================

The core takes the flag with the same done strobe as the METRIC value and
holds it until the next codeword's strobe, so TIE and METRIC always describe
the codeword of the event that set DONE, however long ``msg_ready`` stalls
(case R8 of the design review).

Requests that meet, revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ===================================================
Case                                     Outcome
=======================================  ===================================================
TIE cleared and set in one cycle         TIE stays set
Write then read of STATUS                the read returns TIE after the write
RUN falls with LLRs offered every cycle  the frame completes at one beat every other
                                         cycle, at most one more beat is kept as beat 0
                                         of the next run, and BUSY falls
``llr_valid`` after a cycle of ready 0   the beat is not taken; the source holds it
RUN in the core for one ``clk`` cycle    with LLRs offered every cycle, one frame is taken
                                         and decoded, and at most one more beat is kept as
                                         beat 0 of the next run
=======================================  ===================================================
