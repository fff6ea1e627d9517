--- a/rtl/rmdec_ingest.sv
+++ b/rtl/rmdec_ingest.sv
@@ -27,9 +27,11 @@
 
   // PORT FLOPS
   logic                   ready_q;        // drives llr_ready
+  logic                   ready_prev_q;   // ready_q a cycle later, grants the take
   logic                   ready_run_q;    // ready_q was granted while run was set
+  logic                   ready_run_prev_q; // ready_prev_q was granted while run was set
   logic                   beat_q;         // a beat was taken at the last edge
-  logic                   beat_run_q;     // and its ready was granted by run
+  logic                   beat_run_q;     // and ready_prev_q in that cycle was granted by run
   logic [DEPTH-1:0][31:0] skid_data;
 
   // SKID STATE
@@ -59,8 +61,9 @@
 
   // SKID ENTRIES
   // Each entry sits on its own gated clock, so llr_data reaches the flops with no
-  // gate in front. The entry after the newest one is written whenever ready is
-  // high, and it only counts once the registered valid says a beat was taken.
+  // gate in front. The entry after the newest one is written whenever ready was
+  // high a cycle earlier, and it only counts once the registered valid says a beat
+  // was taken.
   logic [2:0] wr_slot;
 
   assign wr_slot = wr_ptr + {2'b00, beat_q};
@@ -71,7 +74,7 @@
 
     rmdec_clock_gate u_gate (
       .clk         (clk),
-      .enable      (ready_q && (wr_slot == 3'(i))),
+      .enable      (ready_prev_q && (wr_slot == 3'(i))),
       .test_enable (scan_en),
       .gclk        (entry_clk)
     );
@@ -118,8 +121,9 @@
 
   // BEAT ACCOUNTING
   // A beat is counted one cycle after it is taken. At a frame boundary it starts
-  // a frame only if run granted its ready or is set now. Otherwise it is the beat
-  // that follows a stopped frame, and it waits as beat 0 of the next run.
+  // a frame only if run granted the ready that admitted it, or is set now.
+  // Otherwise it is the beat that follows a stopped frame, and it waits as beat 0
+  // of the next run.
   logic       promote;
   logic [7:0] pos_start;
   logic       beat_in_frame;
@@ -151,13 +155,19 @@
   assign occupancy_next = occupancy + {3'b000, beat_q} - {3'b000, pop};
   assign frame_beats_next = frame_beats + {3'b000, promote} + {3'b000, beat_in_frame} - {3'b000, pop};
 
-  // Two free entries cover the beat that may be in flight and the next one.
-  assign ready_next = (occupancy_next <= 4'(DEPTH - 2)) && (run || (frame_pos_next != 8'd0));
+  // A beat is counted a cycle after it is taken and taken a cycle after ready, so
+  // up to three beats land after this count. Four free entries hold them with one
+  // to spare. With RUN at 0, ready is never 1 in two cycles in a row, because a
+  // ready that stayed 1 would let two beats follow the frame and only one can wait
+  // for the next run.
+  assign ready_next = (occupancy_next <= 4'(DEPTH - 4)) && (run || ((frame_pos_next != 8'd0) && !ready_q));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
+      ready_prev_q <= 1'b0;
       ready_run_q <= 1'b0;
+      ready_run_prev_q <= 1'b0;
       beat_q <= 1'b0;
       beat_run_q <= 1'b0;
       wr_ptr <= 3'd0;
@@ -168,9 +178,11 @@
       frame_pos <= 8'd0;
     end else begin
       ready_q <= ready_next;
+      ready_prev_q <= ready_q;
       ready_run_q <= run;
-      beat_q <= llr_valid && ready_q;
-      beat_run_q <= ready_run_q;
+      ready_run_prev_q <= ready_run_q;
+      beat_q <= llr_valid && ready_prev_q;
+      beat_run_q <= ready_run_prev_q;
       wr_ptr <= wr_slot;
       rd_ptr <= rd_ptr + {2'b00, pop};
       occupancy <= occupancy_next;
