Design review
=============

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock, reset and power plans, and the decoder's own
hazards. Each finding below has a failing case, the fix that is now in the
specification, and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With all 8 slots starting alike and no metric value free to mark an
       empty slot, the first leaf of RM(3,10), a repetition leaf RM(0,7),
       leaves 8 copies of one path. The list never forms, and the revision B
       tie bit would fire on every codeword.
     - A valid bit per slot, only slot 0 valid at the start. Invalid
       candidates rank below every valid one, and the tie compare needs slot 1
       valid.
     - Model check that the list holds 1, 2, 4, 8 distinct paths after
       leaves 1 to 3. Bench run ``list_gain``: frames that a single path
       decodes wrongly and the list decodes correctly.
   * - R2
     - high
     - A 4-point first-order leaf (40, 30, 20, 10), zero-padded to 32 points,
       gives F[0] = F[4] = ... = 100, so the second candidate repeats codeword
       0000 and the true second best, 0011 with penalty 30, is lost. 18 of the
       28 first-order leaves of RM(3,10) are padded.
     - A leaf of ``2^k`` points searches only outputs ``j < 2^k``.
     - Directed 4-, 8- and 16-point leaf cases in the model's tests. Bench
       run ``codes`` with frames of every code.
   * - R3
     - high
     - A fused pass writes up to four levels. If only one pointer is updated,
       the merge at RM(1,7) reads another slot's stale array after pruning.
     - A pass sets ``ptr[p][k] = p`` for every level ``k`` that it writes,
       at its start.
     - Model check that every stage-memory and codeword read comes from the
       reader's own lineage under random pruning, for RM(3,10), RM(2,8) and
       RM(3,6). Bench runs ``codes`` and ``workload``.
   * - R4
     - high
     - With ``hresetn`` released through a local synchronizer, an AHB write in
       the first cycle after release completes OKAY and is dropped, because the
       register flops are still in reset.
     - The register block uses ``hresetn`` directly, timed for recovery and
       removal within the AHB budget.
     - Bench run ``regs``: a write and a read in the first ``hclk`` cycle after
       ``hresetn`` rises. Sign-off recovery and removal checks.
   * - R5
     - high
     - A start written just before or during a core reset is cleared on both
       sides of the crossing. CTRL reads RUN = 1, nothing runs and no DONE comes.
     - RUN is a level that the core follows and reads again after its reset.
       The sticky CORE_RESET bit records every core reset.
     - Bench run ``core_reset``: a core reset in each cycle of the RUN
       crossing and a CTRL write during a core reset.
   * - R6
     - high
     - The LLR port has no frame marker. After a stop and a code change, or a
       core reset in mid-frame, leftover beats shift every later frame and all
       messages are wrong with no error.
     - Ready is 0 while RUN is 0. A stop finishes the frame in progress. BUSY
       covers every accepted frame. CODE is taken at the rise of RUN and carried
       with each frame. After a core reset the source restarts at a frame
       boundary.
     - Bench runs ``stop_restart`` and ``core_reset``: stop with beats pending,
       code change between runs, core reset mid-frame and mid-message, each
       followed by clean frames.
   * - R7
     - high (revision B)
     - With the threshold change alone, a demapper acting on registered ready
       sends one beat after ready falls, the strict handshake drops it, and the
       frame decodes wrongly.
     - Revision B takes a beat when ``llr_valid`` is 1 and ``llr_ready`` was 1
       in the cycle before (see S1 for the exact rule).
     - Revision B bench run ``revb_port`` (the sign-off's ``+test=revb_port``),
       whose cases ``revb_stall`` (a demapper on the previous cycle's ready,
       random and long decoder stalls, the 4-free threshold with no skid
       overflow) and ``revb_stop`` (case S4) pass in run 12: the sign-off's
       bench check on the patched RTL and its gate simulation on revision
       B's netlist. The revision A bench asserts that no beat is taken with
       ready at 0.
   * - R8
     - medium
     - Revision B sampled the metrics of slots 0 and 1 at message output. A
       ``msg_ready`` stall of about 300 cycles lets the next codeword's prunes
       overwrite them.
     - Done is raised when the last prune writes its survivors. The metrics of
       slots 0 and 1 stay until the next first prune, and the tie flag is taken
       by the done strobe.
     - Revision B bench run ``revb_status`` (the sign-off's
       ``+test=revb_status``), whose case ``revb_tie_stall`` holds
       ``msg_ready`` low for over 5,000 cycles with and without ties and
       checks TIE and METRIC against each done event's codeword. It passes in
       run 12: the sign-off's bench check on the patched RTL and its gate
       simulation on revision B's netlist (run 11's netlist failed it, TIE
       never cleared; fixed in the ECO's mapping).
   * - R9
     - medium
     - A write-one-to-clear of STATUS followed at once by a read returns
       DONE = 1, because the read flop loads at the same edge. A write of CODE
       read back at once returns the old value.
     - The write is forwarded into the read flop with write-one-to-clear
       applied, as the interface specification states.
     - Bench run ``regs``: back-to-back write then read of every writable
       register.
   * - R10
     - medium
     - The cycle table counted the root passes' 208 bank writes twice, and its
       re-encoder row holds only with streamed combines. A store-then-combine
       re-encoder gives about 2,900 cycles.
     - Merge row corrected to 794, total 2,409. The last combine of a finished
       v-subtree is streamed into the merge that needs it, and the model
       schedules RE0 and RE1.
     - Model cycle count for every code. Bench figure ``codeword_cycles`` at
       most 3,000.
   * - R11
     - medium
     - The outline was sized before the scan swap, which adds 0.21 to
       0.29 mm\ :sup:`2`. Starting utilization would be 66 to 67%.
     - The core is sized from the cell area after the scan swap and with the
       spares, before the clock tree.
     - The floorplan check in CI measures starting utilization on the placed
       database (62.3% in run 06), and its test shows the item failing on a
       die grown by 5%.
   * - R12
     - medium
     - The register block, about 49,000 um\ :sup:`2` at 62%, does not fit a
       170 um gap between SRAMs less two 40 um halos.
     - The register block sits below the north row. The gaps are routing
       channels of at least 50 um with no cells.
     - The floorplan check in CI (keep-outs and macro positions).
   * - R13
     - low
     - Turned S6 and S7 put Metal2 pins on a vertical edge, so every pin
       leaves on a wrong-way stub. A spare set within 100 um of every point
       cannot hold over the SRAMs' outer edges.
     - Pin access is checked at the first global and detailed route, and the
       ends are placed unturned if it fails. Spare distance is measured over
       the standard-cell rows, in a straight line.
     - The routing stage's report on those pins (348 of 348 reached on each
       turned bank at global and detailed route in runs 04 and 06). The
       spare-distance part of the floorplan check (96.2 um in run 06), whose
       test shows it failing with six sets taken out.
   * - S1
     - high (revision B)
     - Keeping the old rule and also taking a beat when ready was 1 in the
       cycle before takes beat k twice when ready rises: once at the rise, and
       again one cycle later when the demapper's copy of ready is 1.
     - Revision B replaces the rule: a beat is taken only when ``llr_valid`` is
       1 and ``llr_ready`` was 1 in the cycle before.
     - Revision B bench run ``revb_port``, case ``revb_s1``: beat 0 held on
       the port when ready rises, and stalled frames with both source styles.
       It passes in run 12 (the sign-off's bench check on the patched RTL and
       its gate simulation on revision B's netlist) and fails on revision A's
       RTL.
   * - S2
     - high
     - A stalled message port lets the next codeword's first prune overwrite
       the message store while four words of the previous message are unsent.
     - The first prune of a codeword waits until the previous message has been
       copied out of the store, and the copy waits until the assembly register
       is free.
     - Bench run ``backpressure`` with a ``msg_ready`` stall longer than a
       codeword.
   * - S3
     - high
     - A fabric reset clears the fabric's BUSY copy, so a CODE write and RUN =
       1 right after it are taken while the core still decodes the old frame,
       which then changes code in mid-frame.
     - The fabric's BUSY copy resets to 1, writes of CODE and of RUN = 1 are
       ignored while BUSY is 1, and each frame carries its own code.
     - Bench run ``fabric_reset``.
   * - S4
     - high
     - With revision B's registered ready, a stop takes beat 0 of the next
       frame after the last beat of the frame in progress, which would start
       another frame and keep BUSY high.
     - Built into revision A: a beat taken after a stopped frame's last beat
       stays in the skid buffer as beat 0 of the next run, starts no frame and
       does not hold BUSY. In revision B a ready that stayed 1 would let two
       beats follow, so while RUN is 0 ready is never 1 in two cycles in a
       row, and one beat follows as before.
     - Bench run ``stop_restart``; revision B bench run ``revb_port``, case ``revb_stop`` (run 12).
   * - S5
     - medium
     - Resetting one domain alone changes one side of the done toggle, so the
       fabric sees a false done event, sets DONE and counts a codeword.
     - After either reset the fabric loads its copy of the toggle from the
       synchronized toggle without raising an event, until 4 ``hclk`` cycles
       after both resets are released.
     - Bench runs ``core_reset``, ``fabric_reset`` and ``both_resets`` after
       odd and even numbers of codewords.
   * - S6
     - high
     - A fabric reset returns CODE to 0xA03 while a rise of RUN is still in
       the core's synchronizer, after a write of RUN = 1 or after a core reset
       with RUN at 1, and the core takes the reset value: 256 beats of RM(1,6)
       frames are taken as one RM(3,10) frame and 6 words are sent.
     - The core reads a copy of CODE that is loaded at the edge at which RUN
       rises and cleared by no reset, and RUN is sent one ``hclk`` cycle
       later, so the copy has settled before the core can see the rise.
     - ``make reset-run`` and ``make reset-run-revb``: ``hresetn`` in each
       ``hclk`` cycle of the crossing, at an edge and between edges, after the
       write and after ``rst_n`` rises (run 20).
   * - S7
     - medium (revision B)
     - With revision B's registered ready, a RUN that the core sees for a
       single ``clk`` cycle admits one beat, which is taken after RUN has
       fallen. The beat was judged by RUN one cycle after the ready that
       admitted it, so it was kept as beat 0 of the next run and no frame was
       decoded, where revision A decodes one.
     - The grant is delayed once more (``ready_run_prev_q``), so a beat is
       judged by the RUN of the ready that admitted it, as in revision A.
     - ``make reset-run-revb``: a beat kept with no frame before it fails, and
       short runs of RUN = 1 then RUN = 0 in back-to-back writes expect one
       frame decoded (run 21).
