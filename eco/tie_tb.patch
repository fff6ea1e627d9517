--- a/tb/rmdec_tb.sv
+++ b/tb/rmdec_tb.sv
@@ -18,7 +18,8 @@
   localparam logic [31:0] DONE       = 32'h0000_0002;
   localparam logic [31:0] ERROR      = 32'h0000_0004;
   localparam logic [31:0] CORE_RESET = 32'h0000_0008;
-  localparam logic [31:0] STICKY     = 32'h0000_000E;
+  localparam logic [31:0] TIE        = 32'h0000_0010;
+  localparam logic [31:0] STICKY     = 32'h0000_001E;
 
   localparam logic [31:0] CODE_RESET = 32'h0000_0A03;
 
@@ -134,6 +135,8 @@
     int beat_base;
     int msg_base;
     int metric;
+    bit tie;
+    bit pair;                             // slot 1 valid at the end
   } frame_t;
 
   logic [31:0] image [IMAGE_WORDS];
@@ -218,6 +221,8 @@
       end
       word = image[position + 1 + frame.beats + frame.words];
       frame.metric = int'(word[16:0]);
+      frame.tie = word[31];
+      frame.pair = word[30];
 
       frames.push_back(frame);
       count++;
@@ -722,7 +727,8 @@
       source_queue.push_back(i);
       wait_messages(messages + 1, frame_name(i));
       expect_done(i, frame_name(i));
-      `WRITE_REG(STATUS, DONE)
+      `EXPECT_REG(STATUS, frames[i].tie ? TIE : 32'h0, frame_name(i), TIE)
+      `WRITE_REG(STATUS, DONE | TIE)
       previous = i;
     end
     set_run(1'b0);
@@ -1577,7 +1583,7 @@
     `EXPECT_REG(METRIC, 32'h0, what)
     wait_idle(what);
     `READ_REG(STATUS, status)
-    check_value(STATUS, status, 32'h0, DONE | ERROR | BUSY, what);
+    check_value(STATUS, status, 32'h0, DONE | ERROR | BUSY | TIE, what);
     gap = last_fabric_release - last_core_release;
     if (gap >= 5.0 * HCLK_PERIOD && status[3]) begin
       fail($sformatf("%s: CORE_RESET set though rst_n rose %0.1f ns before hresetn", what, gap));
@@ -2120,6 +2126,463 @@
     source_clear();
   endtask
 
+  // TEST: REVB_TIE
+  // Limitation: slot 1 is valid after every codeword, because the first leaf gives
+  // slot 0 two candidates, so the rule that TIE stays 0 while slot 1 is invalid
+  // can't be driven from the ports. The run counts the vectors whose status word
+  // has slot 1 invalid, which is none.
+  task automatic test_revb_tie();
+    int          ties_first;
+    int          ties_count;
+    int          codes_first;
+    int          codes_count;
+    int          tie_frame;
+    int          plain_frame;
+    int          unpaired;
+    int          located;
+    int          pad;
+    int          step;
+    int          writes_before;
+    int          writes_after;
+    int          writes_same;
+    int          messages_before;
+    logic [31:0] value;
+    logic [31:0] status;
+
+    load_frames("tests/cases/ties.hex", ties_first, ties_count);
+    load_frames("tests/cases/codes.hex", codes_first, codes_count);
+    power_on();
+    unpaired = 0;
+    foreach (frames[i]) begin
+      if (!frames[i].pair) unpaired++;
+    end
+    note($sformatf("slot 1 invalid in %0d of %0d frames, so TIE with slot 1 invalid is not driven", unpaired,
+                   frames.size()));
+    tie_frame = code_frame(ties_first, ties_count, 0, 6, 0);
+    plain_frame = code_frame(codes_first, codes_count, 0, 6, 0);
+    if (!frames[tie_frame].tie || frames[plain_frame].tie) begin
+      fail("the RM(0,6) vectors do not hold one frame with a tie and one without");
+    end
+
+    // reset value and writes with no event
+    `EXPECT_REG(STATUS, 32'h0, "after reset")
+    `WRITE_REG(STATUS, 32'hFFFF_FFFF)
+    `EXPECT_REG(STATUS, 32'h0, "all ones written with no event")
+
+    // set with DONE, no irq of its own
+    enables = 32'h0;
+    start_code(0, 6);
+    source_on = 1'b1;
+    source_queue.push_back(tie_frame);
+    wait_messages(messages + 1, "tie frame");
+    expect_done(tie_frame, "tie frame");
+    `EXPECT_REG(STATUS, DONE | TIE, "tie codeword", DONE | TIE)
+    expect_irq(1'b0, "DONE and TIE without DONE_IE");
+    enables = DONE_IE;
+    `WRITE_REG(CTRL, enables | RUN)
+    expect_irq(1'b1, "DONE with DONE_IE after a tie");
+    `AHB_WRITE(STATUS, DONE)
+    `AHB_EXPECT(STATUS, TIE, "read right after DONE cleared with TIE set", STICKY)
+    ahb_run();
+    expect_irq(1'b0, "TIE alone with DONE_IE");
+    `WRITE_REG(STATUS, 32'h0)
+    `EXPECT_REG(STATUS, TIE, "write of 0", STICKY)
+    `WRITE_REG(STATUS, ~TIE)
+    `EXPECT_REG(STATUS, TIE, "write of every bit but TIE", STICKY)
+
+    // read after write
+    `AHB_WRITE(STATUS, TIE)
+    `AHB_EXPECT(STATUS, 32'h0, "read right after TIE cleared", STICKY)
+    ahb_run();
+
+    // a codeword without a tie leaves TIE as it is
+    source_queue.push_back(plain_frame);
+    wait_messages(messages + 1, "frame without a tie");
+    expect_done(plain_frame, "frame without a tie");
+    `EXPECT_REG(STATUS, DONE, "codeword without a tie, TIE clear", DONE | TIE)
+    `WRITE_REG(STATUS, DONE)
+    source_queue.push_back(tie_frame);
+    wait_messages(messages + 1, "tie frame");
+    expect_done(tie_frame, "tie frame");
+    `EXPECT_REG(STATUS, DONE | TIE, "tie codeword after one without", DONE | TIE)
+    `WRITE_REG(STATUS, DONE)
+    source_queue.push_back(plain_frame + 1);
+    wait_messages(messages + 1, "frame without a tie");
+    expect_done(plain_frame + 1, "frame without a tie");
+    `EXPECT_REG(STATUS, DONE | TIE, "codeword without a tie, TIE set", DONE | TIE)
+    `WRITE_REG(STATUS, STICKY)
+    expect_irq(1'b0, "DONE and TIE cleared");
+
+    // W1C of TIE in each cycle around a tie event
+    // The STATUS read right after the W1C dates the event: DONE 0 means after the
+    // write, DONE and TIE 1 means in its data phase, DONE alone means before it.
+    enables = 32'h0;
+    `WRITE_REG(CTRL, enables | RUN)
+    messages_before = messages;
+    source_queue.push_back(tie_frame);
+    wait_frames_taken(frames_taken + 1, "tie frame to locate its done event");
+    @(negedge hclk);
+    for (int i = 0; i < 100; i++) begin
+      `AHB_READ(COUNT)
+    end
+    ahb_run_now();
+    located = -1;
+    for (int i = 0; i < 100; i++) begin
+      if (located < 0 && read_data[i] != 32'(codewords)) located = i;
+    end
+    wait_messages(messages_before + 1, "tie frame to locate its done event");
+    codewords++;
+    if (located < 0) begin
+      fail("COUNT did not change within 100 hclk cycles of the tie frame's last beat");
+    end
+    writes_before = 0;
+    writes_after = 0;
+    writes_same = 0;
+    for (int trial = 0; trial < 28; trial++) begin
+      step = trial / 4 - 3;
+      pad = located - 2 + step;
+      if (pad < 1) continue;
+      `WRITE_REG(STATUS, STICKY)
+      messages_before = messages;
+      #(2.3 * (trial % 4));
+      source_queue.push_back(tie_frame);
+      wait_frames_taken(frames_taken + 1, "tie frame for a W1C near its event");
+      @(negedge hclk);
+      for (int i = 0; i < pad; i++) begin
+        `AHB_READ(COUNT)
+      end
+      `AHB_WRITE(STATUS, TIE)
+      `AHB_READ(STATUS)
+      ahb_run_now();
+      value = read_data[pad];
+      wait_messages(messages_before + 1, "tie frame for a W1C near its event");
+      repeat (4) @(negedge hclk);
+      `READ_REG(STATUS, status)
+      codewords++;
+      `EXPECT_REG(COUNT, 32'(codewords), "W1C of TIE near its event")
+      if (!status[1]) begin
+        fail($sformatf("DONE 0 after the tie event (step %0d)", step));
+      end
+      if (!value[1]) begin
+        writes_after++;
+        if (value[4] || !status[4]) begin
+          fail($sformatf("TIE %b in the read after a W1C before its event, %b later (step %0d)", value[4], status[4],
+                         step));
+        end
+      end else if (value[4]) begin
+        writes_same++;
+        if (!status[4]) begin
+          fail($sformatf("TIE read 1 right after its W1C met the event, then read 0 (step %0d)", step));
+        end
+      end else begin
+        writes_before++;
+        if (status[4]) begin
+          fail($sformatf("TIE 1 after a W1C that followed its event (step %0d)", step));
+        end
+      end
+    end
+    note($sformatf("W1C of TIE: %0d before its event, %0d in the event's cycle, %0d after", writes_before, writes_same,
+                   writes_after));
+    if (writes_same == 0) begin
+      fail("no W1C of TIE fell in the cycle of its event");
+    end
+    if (writes_before == 0 || writes_after == 0) begin
+      fail("the W1C writes of TIE did not straddle the event");
+    end
+    set_run(1'b0);
+    wait_idle("stop after the TIE sweep");
+    source_clear();
+  endtask
+
+  // TEST: REVB_TIE_RESETS
+  task automatic test_revb_tie_resets();
+    int          ties_first;
+    int          ties_count;
+    int          codes_first;
+    int          codes_count;
+    int          tie_frame;
+    int          plain_frame;
+    int          latency;
+    int          counted;
+    int          kept;
+    int          lost;
+    int          start_frames;
+    int          start_messages;
+    longint      target;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [31:0] metric;
+
+    load_frames("tests/cases/ties.hex", ties_first, ties_count);
+    load_frames("tests/cases/codes.hex", codes_first, codes_count);
+    power_on();
+    tie_frame = code_frame(ties_first, ties_count, 0, 6, 0);
+    plain_frame = code_frame(codes_first, codes_count, 0, 6, 0);
+    enables = 32'h0;
+    start_code(0, 6);
+    source_on = 1'b1;
+    source_queue.push_back(tie_frame);
+    wait_messages(messages + 1, "tie frame for the latency");
+    latency = int'(last_message_cycle - last_beat_cycle);
+    expect_done(tie_frame, "tie frame for the latency");
+    `WRITE_REG(STATUS, STICKY)
+
+    // core reset in each cycle of a tie's done crossing
+    kept = 0;
+    lost = 0;
+    for (int step = 0; step < 16; step++) begin
+      `WRITE_REG(STATUS, STICKY)
+      start_frames = frames_taken;
+      source_queue.push_back(tie_frame);
+      wait_frames_taken(start_frames + 1, "tie frame before a core reset");
+      target = last_beat_cycle + latency - 12 + step;
+      while (clk_cycle < target) @(posedge clk);
+      #(0.31 * clk_period);
+      core_reset_pulse(core_reset_ns);
+      repeat (8) @(negedge hclk);
+      `READ_REG(COUNT, count)
+      `READ_REG(STATUS, status)
+      `READ_REG(METRIC, metric)
+      counted = int'(count) - codewords;
+      if (counted < 0 || counted > 1) begin
+        fail($sformatf("COUNT %0d after %0d, core reset in a tie's done crossing (step %0d)", count, codewords, step));
+      end
+      if (status[1] != (counted == 1) || status[4] != (counted == 1)) begin
+        fail($sformatf("DONE %b and TIE %b with COUNT %0d after %0d, core reset in a tie's done crossing (step %0d)",
+                       status[1], status[4], count, codewords, step));
+      end
+      if (counted == 1) begin
+        check_value(METRIC, metric, 32'(frames[tie_frame].metric), 32'hFFFF_FFFF,
+                    "core reset in a tie's done crossing");
+        kept++;
+      end else begin
+        lost++;
+      end
+      codewords = int'(count);
+      source_clear();
+      source_on = 1'b1;
+
+      // no stale flag after the reset
+      `WRITE_REG(STATUS, STICKY)
+      source_queue.push_back(plain_frame + step % 2);
+      wait_messages(messages + 1, "frame without a tie after a core reset");
+      expect_done(plain_frame + step % 2, "frame without a tie after a core reset");
+      `EXPECT_REG(STATUS, DONE, $sformatf("codeword without a tie after a core reset (step %0d)", step), DONE | TIE)
+    end
+    note($sformatf("core reset in a tie's done crossing: counted in %0d steps, dropped in %0d", kept, lost));
+    if (kept == 0 || lost == 0) begin
+      fail("the core resets did not straddle the tie's done event");
+    end
+
+    // core reset after a tie keeps TIE
+    `WRITE_REG(STATUS, STICKY)
+    source_queue.push_back(tie_frame);
+    wait_messages(messages + 1, "tie frame before a core reset");
+    expect_done(tie_frame, "tie frame before a core reset");
+    #(2.3);
+    core_reset_pulse(core_reset_ns);
+    repeat (8) @(negedge hclk);
+    `EXPECT_REG(STATUS, DONE | TIE | CORE_RESET, "core reset after a tie codeword", STICKY)
+    source_clear();
+    source_on = 1'b1;
+    `WRITE_REG(STATUS, STICKY)
+    source_queue.push_back(plain_frame);
+    wait_messages(messages + 1, "frame without a tie after a core reset");
+    expect_done(plain_frame, "frame without a tie after a core reset");
+    `EXPECT_REG(STATUS, DONE, "codeword without a tie after a core reset that followed a tie", DONE | TIE)
+
+    // fabric reset in each cycle of a tie's done crossing
+    kept = 0;
+    lost = 0;
+    for (int step = 0; step < 16; step++) begin
+      start_code(0, 6);
+      `WRITE_REG(STATUS, STICKY)
+      start_frames = frames_taken;
+      start_messages = messages;
+      source_on = 1'b1;
+      source_queue.push_back(tie_frame);
+      wait_frames_taken(start_frames + 1, "tie frame before a fabric reset");
+      target = last_beat_cycle + latency - 30 + 3 * step;
+      while (clk_cycle < target) @(posedge clk);
+      @(negedge hclk);
+      fabric_reset_pulse();
+      after_fabric_reset();
+      wait_messages(start_messages + 1, "tie frame finished after a fabric reset");
+      repeat (12) @(negedge hclk);
+      `READ_REG(COUNT, count)
+      `READ_REG(STATUS, status)
+      `READ_REG(METRIC, metric)
+      if (count > 1) begin
+        fail($sformatf("COUNT %0d after a fabric reset in a tie's done crossing (step %0d)", count, step));
+      end
+      if (status[1] != (count == 1) || status[4] != (count == 1)) begin
+        fail($sformatf("DONE %b and TIE %b with COUNT %0d, fabric reset in a tie's done crossing (step %0d)",
+                       status[1], status[4], count, step));
+      end
+      check_value(METRIC, metric, count == 1 ? 32'(frames[tie_frame].metric) : 32'h0, 32'hFFFF_FFFF,
+                  $sformatf("fabric reset in a tie's done crossing, COUNT %0d", count));
+      if (count == 1) kept++;
+      else lost++;
+      codewords = int'(count);
+      wait_idle("frame after a fabric reset");
+
+      // no stale flag after the reset
+      start_code(0, 6);
+      `WRITE_REG(STATUS, STICKY)
+      source_queue.push_back(plain_frame + step % 2);
+      wait_messages(messages + 1, "frame without a tie after a fabric reset");
+      expect_done(plain_frame + step % 2, "frame without a tie after a fabric reset");
+      `EXPECT_REG(STATUS, DONE, $sformatf("codeword without a tie after a fabric reset (step %0d)", step), DONE | TIE)
+    end
+    note($sformatf("fabric reset in a tie's done crossing: counted after the reset in %0d steps, dropped in %0d", kept,
+                   lost));
+    if (kept == 0 || lost == 0) begin
+      fail("the fabric resets did not straddle the tie's done event");
+    end
+
+    // fabric reset with the core holding a tie
+    `WRITE_REG(STATUS, STICKY)
+    source_queue.push_back(tie_frame);
+    wait_messages(messages + 1, "tie frame before a fabric reset");
+    expect_done(tie_frame, "tie frame before a fabric reset");
+    set_run(1'b0);
+    wait_idle("stop before a fabric reset");
+    @(negedge hclk);
+    fabric_reset_pulse();
+    after_fabric_reset();
+    repeat (20) @(negedge hclk);
+    `EXPECT_REG(STATUS, 32'h0, "fabric reset after a tie codeword")
+    start_code(0, 6);
+    source_queue.push_back(plain_frame);
+    wait_messages(messages + 1, "frame without a tie after a fabric reset");
+    expect_done(plain_frame, "frame without a tie after a fabric reset");
+    `EXPECT_REG(STATUS, DONE, "codeword without a tie after a fabric reset that followed a tie", DONE | TIE)
+
+    // both resets in each cycle of a tie's done crossing
+    for (int step = 0; step < 8; step++) begin
+      start_code(0, 6);
+      `WRITE_REG(STATUS, STICKY)
+      start_frames = frames_taken;
+      source_on = 1'b1;
+      source_queue.push_back(tie_frame);
+      wait_frames_taken(start_frames + 1, "tie frame before both resets");
+      target = last_beat_cycle + latency - 20 + 3 * step;
+      while (clk_cycle < target) @(posedge clk);
+      #(0.43 * clk_period);
+      both_resets(0, 0);
+      source_clear();
+      check_after_both($sformatf("both resets in a tie's done crossing, step %0d", step));
+
+      // no stale flag, and the flag still works
+      start_code(0, 6);
+      source_on = 1'b1;
+      source_queue.push_back(plain_frame + step % 2);
+      wait_messages(messages + 1, "frame without a tie after both resets");
+      expect_done(plain_frame + step % 2, "frame without a tie after both resets");
+      `EXPECT_REG(STATUS, DONE, $sformatf("codeword without a tie after both resets (step %0d)", step), DONE | TIE)
+      source_queue.push_back(tie_frame);
+      wait_messages(messages + 1, "tie frame after both resets");
+      expect_done(tie_frame, "tie frame after both resets");
+      `EXPECT_REG(STATUS, DONE | TIE, $sformatf("tie codeword after both resets (step %0d)", step), DONE | TIE)
+    end
+    set_run(1'b0);
+    wait_idle("stop after the resets");
+    source_clear();
+  endtask
+
+  // TEST: REVB_TIE_STALL
+  // With the message port stalled, later codewords finish while the messages of
+  // earlier ones wait, so TIE and METRIC must follow the done events and not the
+  // messages.
+  task automatic test_revb_tie_stall();
+    int          ties_first;
+    int          ties_count;
+    int          codes_first;
+    int          codes_count;
+    int          tie_frame;
+    int          plain_frame;
+    int          order [6];
+    int          events;
+    int          held_events;
+    int          waiting;
+    int          phase_messages;
+    int          frame;
+    longint      last_event;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] metric;
+
+    load_frames("tests/cases/ties.hex", ties_first, ties_count);
+    load_frames("tests/cases/codes.hex", codes_first, codes_count);
+    power_on();
+    tie_frame = code_frame(ties_first, ties_count, 3, 6, 0);
+    plain_frame = code_frame(codes_first, codes_count, 3, 6, 0);
+    enables = 32'h0;
+    start_code(3, 6);
+
+    for (int phase = 0; phase < 2; phase++) begin
+      if (phase == 0) begin
+        order = '{plain_frame, tie_frame, plain_frame + 1, tie_frame, plain_frame, tie_frame};
+      end else begin
+        order = '{tie_frame, plain_frame, tie_frame, plain_frame + 1, plain_frame, tie_frame};
+      end
+      `WRITE_REG(STATUS, STICKY)
+      sink_hold = 1'b1;
+      foreach (order[i]) begin
+        source_queue.push_back(order[i]);
+      end
+      source_on = 1'b1;
+      phase_messages = messages;
+      events = 0;
+      held_events = 0;
+      waiting = 0;
+      last_event = clk_cycle;
+      while (events < 6) begin
+        `READ_REG(STATUS, status)
+        if (status[1]) begin
+          `READ_REG(COUNT, count)
+          `READ_REG(METRIC, metric)
+          frame = order[events];
+          codewords++;
+          check_value(COUNT, count, 32'(codewords), 32'hFFFF_FFFF,
+                      $sformatf("done event %0d of phase %0d", events, phase));
+          check_value(METRIC, metric, 32'(frames[frame].metric), 32'hFFFF_FFFF,
+                      $sformatf("done event %0d of phase %0d, %s", events, phase, frame_name(frame)));
+          if (status[4] != frames[frame].tie) begin
+            fail($sformatf("TIE %b at done event %0d of phase %0d, %s, expected %b", status[4], events, phase,
+                           frame_name(frame), frames[frame].tie));
+          end
+          `WRITE_REG(STATUS, DONE | TIE)
+          if (sink_hold) held_events++;
+          if (messages - phase_messages < events) waiting++;
+          events++;
+          last_event = clk_cycle;
+        end else if (sink_hold && clk_cycle - last_event > 5000) begin
+          // the long stall: nothing changes until the port moves again
+          `EXPECT_REG(STATUS, BUSY, $sformatf("after a stall of 5000 cycles in phase %0d", phase))
+          if (events > 0) begin
+            `EXPECT_REG(METRIC, 32'(frames[order[events - 1]].metric),
+                        $sformatf("after a stall of 5000 cycles in phase %0d", phase))
+          end
+          sink_hold = 1'b0;
+        end else if (clk_cycle - last_event > 20000) begin
+          fail($sformatf("no done event for 20000 cycles after event %0d of phase %0d", events, phase));
+          break;
+        end
+      end
+      wait_messages(6 * (phase + 1), $sformatf("messages of phase %0d", phase));
+      note($sformatf("phase %0d: %0d done events with the message port stalled, %0d with an earlier message waiting",
+                     phase, held_events, waiting));
+      if (held_events < 2 || waiting == 0) begin
+        fail($sformatf("phase %0d: %0d done events with the message port stalled, %0d with an earlier message waiting",
+                       phase, held_events, waiting));
+      end
+    end
+    set_run(1'b0);
+    wait_idle("stop after the stalls");
+    source_clear();
+  endtask
+
   // TEST: VECTOR FILES
   task automatic test_file(string path);
     int first;
@@ -2224,6 +2687,30 @@
     end
   end
 
+  initial begin : run_revb_tie
+    @(test_start);
+    if (test_name == "revb_tie") begin
+      test_revb_tie();
+      -> test_end;
+    end
+  end
+
+  initial begin : run_revb_tie_resets
+    @(test_start);
+    if (test_name == "revb_tie_resets") begin
+      test_revb_tie_resets();
+      -> test_end;
+    end
+  end
+
+  initial begin : run_revb_tie_stall
+    @(test_start);
+    if (test_name == "revb_tie_stall") begin
+      test_revb_tie_stall();
+      -> test_end;
+    end
+  end
+
   // The port runs of revision B in one, since the sign-off takes at most 12 runs. Each
   // starts from its own power-on, so the bench's count of codewords starts again too.
   initial begin : run_revb_port
@@ -2238,6 +2725,19 @@
     end
   end
 
+  // The TIE runs of revision B in one, for the same reason.
+  initial begin : run_revb_status
+    @(test_start);
+    if (test_name == "revb_status") begin
+      test_revb_tie();
+      after_fabric_reset();
+      test_revb_tie_resets();
+      after_fabric_reset();
+      test_revb_tie_stall();
+      -> test_end;
+    end
+  end
+
   initial begin : run_vector_file
     @(test_start);
     if (test_name == "list_gain" || test_name == "ties") begin
@@ -2307,7 +2807,7 @@
 
     if (!(test_name inside {"workload", "codes", "backpressure", "regs", "core_reset", "fabric_reset", "both_resets",
                             "stop_restart", "list_gain", "ties", "revb_s1", "revb_stall", "revb_stop",
-                            "revb_port"})) begin
+                            "revb_tie", "revb_tie_resets", "revb_tie_stall", "revb_port", "revb_status"})) begin
       fail($sformatf("no test named %s", test_name));
     end else begin
       -> test_start;
