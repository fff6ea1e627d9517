--- a/tb/rmdec_tb.sv
+++ b/tb/rmdec_tb.sv
@@ -244,39 +244,74 @@
   endfunction
 
   // LLR SOURCE
-  // Beats are driven on the falling clk edge and taken on the rising edge, so a
-  // junk beat can be offered exactly in the cycles where llr_ready is already 0.
+  // The source is a demapper that registers llr_ready at every rising edge and acts
+  // on that copy. A beat counts as taken at an edge where llr_valid was 1 and the
+  // copy from the edge before was 1, and never at an edge with rst_n low. Beats are
+  // driven on the falling edge and a beat on the port stays there until it is
+  // taken. With source_gated set, a beat is offered only while the copy is 1. Junk
+  // beats go out only in cycles whose copy is 0, where nothing may be taken.
   int     source_queue [$];
   int     source_frame = -1;
   int     source_beat = 0;
   bit     source_on = 1'b0;
   int     source_gap = 0;
   bit     source_poison = 1'b0;
+  bit     source_gated = 1'b0;
   logic   source_junk = 1'b0;
+  bit     source_held = 1'b0;             // a beat of a frame is on the port
+  bit     ready_copy = 1'b0;              // llr_ready at the last edge
   int     beats_taken = 0;
   int     frames_taken = 0;
   longint last_beat_cycle = 0;
   int     stalled_offers = 0;
+  int     held_rises = 0;                 // held beats over a cycle in which ready rose
+  int     junk_rises = 0;                 // junk beats over such a cycle
+  longint frame_end_cycle = 0;
+  bit     trace_on = 1'b0;
+  bit     ready_trace [$];
+  bit     taken_trace [$];
+
+  // Armed by a test once a stop has reached the core: while RUN is 0, llr_ready is
+  // never 1 in two cycles in a row.
+  bit     stop_watch = 1'b0;
+  int     stop_frames = 0;
+  int     stop_violations = 0;
 
   always @(posedge clk) begin : source_handshake
-    if (llr_valid && !llr_ready && !source_junk) begin
-      stalled_offers++;
-    end
-    if (llr_valid && llr_ready) begin
-      if (source_junk || source_frame < 0) begin
-        fail("an LLR beat offered while llr_ready was 0 was taken");
-      end else begin
-        beats_taken++;
-        source_beat++;
-        last_beat_cycle = clk_cycle;
-        if (source_beat == frames[source_frame].beats) begin
-          expected.push_back(source_frame);
-          frames_taken++;
-          source_frame = -1;
-          source_beat = 0;
-        end
+    bit taken;
+    taken = llr_valid === 1'b1 && ready_copy && rst_n === 1'b1;
+    if (llr_valid === 1'b1 && !taken && rst_n === 1'b1) begin
+      if (!source_junk) stalled_offers++;
+      if (llr_ready === 1'b1) begin
+        if (source_junk) junk_rises++;
+        else held_rises++;
+      end
+    end
+    if (taken) begin
+      beats_taken++;
+      source_beat++;
+      source_held = 1'b0;
+      last_beat_cycle = clk_cycle;
+      if (source_beat == frames[source_frame].beats) begin
+        expected.push_back(source_frame);
+        frames_taken++;
+        source_frame = -1;
+        source_beat = 0;
+        frame_end_cycle = clk_cycle;
+      end
+    end
+    if (trace_on) begin
+      ready_trace.push_back(llr_ready === 1'b1);
+      taken_trace.push_back(taken);
+    end
+    if (stop_watch && llr_ready === 1'b1 && ready_copy) begin
+      stop_violations++;
+      if (stop_violations <= 3) begin
+        fail($sformatf("stop: llr_ready 1 in two cycles in a row while RUN is 0, cycle %0d from the frame's end",
+                       clk_cycle - frame_end_cycle));
       end
     end
+    ready_copy = llr_ready === 1'b1 && rst_n === 1'b1;
   end
 
   always @(negedge clk) begin : source_drive
@@ -284,11 +319,15 @@
       source_frame = source_queue.pop_front();
       source_beat = 0;
     end
-    if (source_on && source_frame >= 0 && $urandom_range(99) >= source_gap) begin
+    if (source_frame >= 0 && !source_held && source_on && (ready_copy || !source_gated)
+        && $urandom_range(99) >= source_gap) begin
+      source_held = 1'b1;
+    end
+    if (source_held) begin
       llr_valid <= 1'b1;
       llr_data <= store[frames[source_frame].beat_base + source_beat];
       source_junk <= 1'b0;
-    end else if (source_poison && !llr_ready) begin
+    end else if (source_poison && !ready_copy) begin
       llr_valid <= 1'b1;
       llr_data <= $urandom();
       source_junk <= 1'b1;
@@ -304,6 +343,7 @@
     source_queue.delete();
     source_frame = -1;
     source_beat = 0;
+    source_held = 1'b0;
   endfunction
 
   // MESSAGE SINK
@@ -412,6 +452,7 @@
     expected.delete();
     message_word = 0;
     source_beat = 0;
+    source_held = 1'b0;
     reset_since_edge = 1'b1;
     #0.1;
     if (port_checks && (llr_ready !== 1'b0 || msg_valid !== 1'b0)) begin
@@ -1780,6 +1821,305 @@
     source_clear();
   endtask
 
+  // TEST: REVB_S1
+  // Each run starts with beat 0 already on the port while ready is 0, and the
+  // decoder's stalls make ready fall and rise inside frames. A beat taken at the
+  // rise of ready and again one cycle later shifts every later frame by a beat.
+  task automatic test_revb_s1();
+    int first;
+    int count;
+    int frame;
+    int r;
+    int m;
+    int rises;
+    int junk;
+    int mid_rises;
+    int mid_junk;
+    int base;
+
+    load_frames("tests/cases/codes.hex", first, count);
+    power_on();
+    enables = DONE_IE;
+
+    // first beat of a run
+    for (int run = 0; run < 8; run++) begin
+      r = run % 4;
+      m = 6 + run % 3;
+      frame = code_frame(first, count, r, m, run % 2);
+      source_gated = run >= 4;
+      source_poison = run % 2 == 1;
+      set_run(1'b0);
+      wait_idle("stop before a run");
+      rises = held_rises;
+      junk = junk_rises;
+      source_queue.push_back(frame);
+      source_on = 1'b1;
+      repeat (20) @(posedge clk);
+      start_code(r, m);
+      wait_messages(messages + 1, $sformatf("first frame of run %0d", run));
+      expect_done(frame, $sformatf("first frame of run %0d", run));
+      `WRITE_REG(STATUS, DONE)
+      if (!source_gated && held_rises == rises) begin
+        fail($sformatf("run %0d: beat 0 was not on the port when llr_ready rose", run));
+      end
+      if (source_gated && source_poison && junk_rises == junk) begin
+        fail($sformatf("run %0d: no junk beat in the cycle in which llr_ready rose", run));
+      end
+    end
+    set_run(1'b0);
+    wait_idle("stop after the first beats");
+
+    // stalls inside frames, held and gated sources
+    sink_stall = 70;
+    source_poison = 1'b1;
+    for (int style = 0; style < 2; style++) begin
+      source_gated = style == 1;
+      source_gap = style == 1 ? 5 : 15;
+      frame = code_frame(first, count, 3, 8, 0);
+      start_code(3, 8);
+      rises = held_rises;
+      junk = junk_rises;
+      base = messages;
+      for (int i = 0; i < 10; i++) begin
+        source_queue.push_back(frame + i % 2);
+      end
+      source_on = 1'b1;
+      wait_messages(base + 10, "RM(3,8) frames with stalls");
+      set_run(1'b0);
+      wait_idle("stop after the RM(3,8) frames");
+      codewords += 10;
+      `EXPECT_REG(COUNT, 32'(codewords), "after the RM(3,8) frames with stalls")
+      `EXPECT_REG(METRIC, 32'(frames[frame + 1].metric), "after the RM(3,8) frames with stalls")
+      mid_rises = held_rises - rises;
+      mid_junk = junk_rises - junk;
+      note($sformatf("%s source: llr_ready rose %0d times under a held beat and %0d times under a junk beat",
+                     source_gated ? "gated" : "holding", mid_rises, mid_junk));
+      if (!source_gated && mid_rises < 5) begin
+        fail($sformatf("llr_ready rose under a held beat only %0d times in ten stalled frames", mid_rises));
+      end
+      if (source_gated && mid_junk < 5) begin
+        fail($sformatf("llr_ready rose under a junk beat only %0d times in ten stalled frames", mid_junk));
+      end
+    end
+    sink_stall = 0;
+    source_clear();
+  endtask
+
+  // TEST: REVB_STALL
+  task automatic test_revb_stall();
+    int     codes_first;
+    int     codes_count;
+    int     workload_first;
+    int     workload_count;
+    int     frame;
+    int     pushed;
+    int     start_beats;
+    int     start_messages;
+    int     held;
+    int     mismatches;
+    bit     measured;
+    bit     want;
+    int     history [$];
+
+    load_frames("tests/cases/codes.hex", codes_first, codes_count);
+    load_frames("tests/cases/workload.hex", workload_first, workload_count);
+    power_on();
+    enables = DONE_IE;
+
+    // skid fill from empty with both frame buffers held
+    // Frames are sent one at a time with the message port stalled, each once the
+    // last has drained. The first frame that is not taken whole meets a full frame
+    // buffer, so no entry leaves the skid while it fills.
+    frame = code_frame(codes_first, codes_count, 1, 6, 0);
+    start_code(1, 6);
+    sink_hold = 1'b1;
+    source_on = 1'b1;
+    measured = 1'b0;
+    pushed = 0;
+    while (!measured && pushed < 10) begin
+      ready_trace.delete();
+      taken_trace.delete();
+      start_beats = beats_taken;
+      trace_on = 1'b1;
+      source_queue.push_back(frame + pushed % 2);
+      pushed++;
+      repeat (600) @(posedge clk);
+      trace_on = 1'b0;
+      if (beats_taken - start_beats < frames[frame].beats) begin
+        measured = 1'b1;
+      end else begin
+        repeat (1500) @(posedge clk);
+      end
+    end
+    if (!measured) begin
+      fail($sformatf("%0d RM(1,6) frames taken whole with the message port stalled", pushed));
+    end else begin
+      // Ready in cycle i needs 4 free entries counted after edge i-2, which is the
+      // last edge its flop sees. With a beat offered in every cycle the skid ends
+      // with 7 beats: 4, then the three that ready admits before it falls.
+      held = 0;
+      mismatches = 0;
+      history.delete();
+      foreach (ready_trace[i]) begin
+        want = (i < 2 ? 0 : history[i - 2]) <= 4;
+        if (ready_trace[i] != want) begin
+          mismatches++;
+          if (mismatches <= 3) begin
+            fail($sformatf("skid fill, cycle %0d: llr_ready %b with %0d beats held two edges before, expected %b",
+                           i, ready_trace[i], i < 2 ? 0 : history[i - 2], want));
+          end
+        end
+        held += int'(taken_trace[i]);
+        history.push_back(held);
+      end
+      note($sformatf("frame %0d met full frame buffers: %0d beats taken into the skid, llr_ready wrong in %0d cycles",
+                     pushed, held, mismatches));
+      if (held > 8) begin
+        fail($sformatf("%0d beats taken into the 8-entry skid with both frame buffers full", held));
+      end else if (held != 7) begin
+        fail($sformatf("%0d beats taken into the skid with both frame buffers full, expected 7", held));
+      end
+    end
+    sink_hold = 1'b0;
+    wait_messages(pushed, "RM(1,6) frames after the skid fill");
+    set_run(1'b0);
+    wait_idle("stop after the skid fill");
+    codewords += pushed;
+    `EXPECT_REG(COUNT, 32'(codewords), "after the skid fill")
+    `EXPECT_REG(METRIC, 32'(frames[frame + (pushed - 1) % 2].metric), "after the skid fill")
+
+    // random stalls of the decoder
+    source_poison = 1'b1;
+    for (int style = 0; style < 2; style++) begin
+      source_gated = style == 1;
+      source_gap = style == 1 ? 0 : 20;
+      sink_stall = style == 1 ? 40 : 75;
+      frame = style == 1 ? code_frame(codes_first, codes_count, 2, 9, 0) : workload_first;
+      start_code(frames[frame].r, frames[frame].m);
+      start_messages = messages;
+      for (int i = 0; i < 6; i++) begin
+        source_queue.push_back(style == 1 ? frame + i % 2 : frame + i);
+      end
+      source_on = 1'b1;
+      for (int hold = 0; hold < 4; hold++) begin
+        repeat ($urandom_range(3000, 500)) @(posedge clk);
+        sink_hold = 1'b1;
+        repeat ($urandom_range(4000, 300)) @(posedge clk);
+        sink_hold = 1'b0;
+      end
+      wait_messages(start_messages + 6, $sformatf("frames with random decoder stalls, %s source",
+                                          source_gated ? "gated" : "holding"), 80000);
+      set_run(1'b0);
+      wait_idle("stop after the random stalls");
+      codewords += 6;
+      `EXPECT_REG(COUNT, 32'(codewords), "after the random stalls")
+      `EXPECT_REG(METRIC, 32'(frames[style == 1 ? frame + 1 : frame + 5].metric), "after the random stalls")
+      if (frames_taken != messages || source_frame >= 0 || source_held) begin
+        fail($sformatf("%0d frames taken and %0d messages, source at beat %0d after the random stalls",
+                       frames_taken, messages, source_beat));
+      end
+    end
+    sink_stall = 0;
+    source_clear();
+  endtask
+
+  // TEST: REVB_STOP
+  // The stop is written with the frame well under way, so that the core has seen
+  // RUN fall before the frame's last beat, then in each cycle near its end.
+  task automatic test_revb_stop();
+    int first;
+    int count;
+    int stopped;
+    int next;
+    int kept;
+    int with_kept;
+    int base;
+    int offset;
+
+    load_frames("tests/cases/codes.hex", first, count);
+    power_on();
+    enables = DONE_IE;
+
+    // stop in the middle of a frame with LLRs in every cycle
+    with_kept = 0;
+    for (int trial = 0; trial < 6; trial++) begin
+      stopped = code_frame(first, count, 2, 8, trial % 2);
+      next = trial % 3 == 2 ? code_frame(first, count, 1, 7, trial % 2) : code_frame(first, count, 2, 8, 1 - trial % 2);
+      source_gated = trial >= 3;
+      source_gap = 0;
+      source_poison = 1'b0;
+      start_code(2, 8);
+      source_queue = '{stopped, next};
+      source_on = 1'b1;
+      wait_beats(beats_taken + 6 + 7 * trial, "start of the frame to stop");
+      set_run(1'b0);
+      repeat (12) @(posedge clk);
+      if (source_frame != stopped) begin
+        fail($sformatf("trial %0d: the stopped frame ended before the stop reached the core", trial));
+      end
+      stop_frames = frames_taken + 1;
+      stop_watch = 1'b1;
+      wait_frames_taken(stop_frames, "frame in progress at the stop");
+      repeat (300) @(posedge clk);
+      kept = source_frame == next ? source_beat : 0;
+      if (kept > 1) begin
+        fail($sformatf("trial %0d: %0d beats of the next run taken after the stop", trial, kept));
+      end
+      if (kept == 1) with_kept++;
+      wait_idle($sformatf("stop with %0d kept beat, trial %0d", kept, trial));
+      stop_watch = 1'b0;
+      repeat (200) @(posedge clk);
+      if (messages != frames_taken || expected.size() != 0) begin
+        fail($sformatf("trial %0d: %0d messages for %0d frames after the stop", trial, messages, frames_taken));
+      end
+      expect_done(stopped, $sformatf("frame in progress at the stop, trial %0d", trial));
+      `EXPECT_REG(COUNT, 32'(codewords), $sformatf("kept beat of trial %0d starts no frame", trial))
+      `WRITE_REG(STATUS, DONE)
+
+      // the next run starts on the kept beat
+      if (frames[next].m != 8 || frames[next].r != 2) begin
+        `WRITE_REG(CODE, code_value(frames[next].r, frames[next].m))
+      end
+      set_run(1'b1);
+      wait_messages(messages + 1, $sformatf("first frame of the run after trial %0d", trial));
+      expect_done(next, $sformatf("first frame of the run after trial %0d", trial));
+      `WRITE_REG(STATUS, DONE)
+    end
+    note($sformatf("stops with LLRs in every cycle: %0d of 6 kept a beat, llr_ready 1 twice in a row %0d times",
+                   with_kept, stop_violations));
+    if (with_kept == 0) begin
+      fail("no stop with LLRs in every cycle kept a beat for the next run");
+    end
+
+    // stop in each cycle near the end of a frame
+    for (int step = 0; step < 16; step++) begin
+      stopped = code_frame(first, count, 1, 7, step % 2);
+      source_gated = step % 2 == 1;
+      start_code(1, 7);
+      base = messages;
+      source_queue = '{stopped, stopped + 1 - 2 * (step % 2)};
+      source_on = 1'b1;
+      offset = frames[stopped].beats - 12 + step;
+      wait_beats(beats_taken + offset, "frame to stop near its end");
+      set_run(1'b0);
+      wait_idle($sformatf("stop %0d beats into a frame", offset));
+      repeat (200) @(posedge clk);
+      if (source_beat > 1) begin
+        fail($sformatf("stop %0d beats into a frame: %0d beats of the next frame taken", offset, source_beat));
+      end
+      if (messages != frames_taken || expected.size() != 0) begin
+        fail($sformatf("stop %0d beats into a frame: %0d messages for %0d frames", offset, messages, frames_taken));
+      end
+      set_run(1'b1);
+      wait_messages(base + 2, $sformatf("frames after a stop %0d beats into a frame", offset));
+      set_run(1'b0);
+      wait_idle("stop after the frames near the end");
+      codewords += 2;
+      `EXPECT_REG(COUNT, 32'(codewords), $sformatf("stop %0d beats into a frame", offset))
+    end
+    source_clear();
+  endtask
+
   // TEST: VECTOR FILES
   task automatic test_file(string path);
     int first;
@@ -1860,6 +2200,44 @@
     end
   end
 
+  initial begin : run_revb_s1
+    @(test_start);
+    if (test_name == "revb_s1") begin
+      test_revb_s1();
+      -> test_end;
+    end
+  end
+
+  initial begin : run_revb_stall
+    @(test_start);
+    if (test_name == "revb_stall") begin
+      test_revb_stall();
+      -> test_end;
+    end
+  end
+
+  initial begin : run_revb_stop
+    @(test_start);
+    if (test_name == "revb_stop") begin
+      test_revb_stop();
+      -> test_end;
+    end
+  end
+
+  // The port runs of revision B in one, since the sign-off takes at most 12 runs. Each
+  // starts from its own power-on, so the bench's count of codewords starts again too.
+  initial begin : run_revb_port
+    @(test_start);
+    if (test_name == "revb_port") begin
+      test_revb_s1();
+      after_fabric_reset();
+      test_revb_stall();
+      after_fabric_reset();
+      test_revb_stop();
+      -> test_end;
+    end
+  end
+
   initial begin : run_vector_file
     @(test_start);
     if (test_name == "list_gain" || test_name == "ties") begin
@@ -1928,7 +2306,8 @@
     join_none
 
     if (!(test_name inside {"workload", "codes", "backpressure", "regs", "core_reset", "fabric_reset", "both_resets",
-                            "stop_restart", "list_gain", "ties"})) begin
+                            "stop_restart", "list_gain", "ties", "revb_s1", "revb_stall", "revb_stop",
+                            "revb_port"})) begin
       fail($sformatf("no test named %s", test_name));
     end else begin
       -> test_start;
