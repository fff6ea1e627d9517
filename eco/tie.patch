--- a/rtl/rmdec.sv
+++ b/rtl/rmdec.sv
@@ -170,6 +170,7 @@
   logic        core_in_reset;
   logic        done_event;
   logic [16:0] done_metric;
+  logic        done_tie;
 
   // INGEST
   rmdec_ingest u_ingest (
@@ -474,7 +475,8 @@
     .core_busy     (core_busy),
     .core_in_reset (core_in_reset),
     .done_event    (done_event),
-    .done_metric   (done_metric)
+    .done_metric   (done_metric),
+    .done_tie      (done_tie)
   );
 
   // CROSSINGS
@@ -488,6 +490,7 @@
     .busy_core     (ingest_busy || seq_busy || message_busy),
     .cw_done       (cw_done),
     .metric_best   (metric[0]),
+    .tie_best      (slot_valid[1] && (metric[0] == metric[1])),
     .hclk          (hclk),
     .hresetn       (hresetn),
     .rst_n         (rst_n),
@@ -497,7 +500,8 @@
     .core_busy     (core_busy),
     .core_in_reset (core_in_reset),
     .done_event    (done_event),
-    .done_metric   (done_metric)
+    .done_metric   (done_metric),
+    .done_tie      (done_tie)
   );
 
   // SCAN
@@ -509,7 +513,7 @@
   // paths that an engine does not serve.
   logic unused_signals;
 
-  assign unused_signals = ^{scan_in, frame_buf, surv_rank, slot_valid, metric[P-1:1],
+  assign unused_signals = ^{scan_in, frame_buf, surv_rank, slot_valid[P-1:2], slot_valid[0], metric[P-1:2],
                             engine_cand_wr, engine_cand_pen0, engine_cand_pen1, engine_cand_bits0,
                             engine_cand_bits1};
 
--- a/rtl/rmdec_ahb_regs.sv
+++ b/rtl/rmdec_ahb_regs.sv
@@ -22,7 +22,8 @@
   input  logic        core_busy,      // core BUSY after its synchronizer
   input  logic        core_in_reset,  // rst_n seen low
   input  logic        done_event,     // pulse for each decoded codeword
-  input  logic [16:0] done_metric     // stable while done_event is seen
+  input  logic [16:0] done_metric,    // stable while done_event is seen
+  input  logic        done_tie        // as done_metric
 );
 
   localparam logic [2:0] REG_CTRL   = 3'd0;
@@ -40,6 +41,7 @@
   logic        done_q;
   logic        error_q;
   logic        core_reset_q;
+  logic        tie_q;
   logic [31:0] count_q;
   logic [16:0] metric_q;
   logic [3:0]  stop_hold_q;              // BUSY after RUN falls, until the core's BUSY has crossed
@@ -94,6 +96,7 @@
   logic        done_next;
   logic        error_next;
   logic        core_reset_next;
+  logic        tie_next;
   logic [31:0] count_next;
   logic [16:0] metric_next;
 
@@ -122,6 +125,7 @@
   assign done_next = (done_q && !(write_status && hwdata[1])) || done_event;
   assign error_next = (error_q && !(write_status && hwdata[2])) || error_event;
   assign core_reset_next = (core_reset_q && !(write_status && hwdata[3])) || core_in_reset;
+  assign tie_next = (tie_q && !(write_status && hwdata[4])) || (done_event && done_tie);
 
   assign count_next = count_q + {31'd0, done_event};
   assign metric_next = done_event ? done_metric : metric_q;
@@ -136,6 +140,7 @@
       done_q <= 1'b0;
       error_q <= 1'b0;
       core_reset_q <= 1'b0;
+      tie_q <= 1'b0;
       count_q <= 32'd0;
       metric_q <= 17'd0;
       stop_hold_q <= 4'd0;
@@ -148,6 +153,7 @@
       done_q <= done_next;
       error_q <= error_next;
       core_reset_q <= core_reset_next;
+      tie_q <= tie_next;
       count_q <= count_next;
       metric_q <= metric_next;
       irq_q <= (done_q && irq_enable_q[0]) || (error_q && irq_enable_q[1]) || (core_reset_q && irq_enable_q[2]);
@@ -170,7 +176,7 @@
     case (addr_reg)
       REG_CTRL:   read_now = {28'd0, irq_enable_q, run_q};
       REG_CODE:   read_now = {20'd0, code_m_q, 6'd0, code_r_q};
-      REG_STATUS: read_now = {28'd0, core_reset_q, error_q, done_q, busy};
+      REG_STATUS: read_now = {27'd0, tie_q, core_reset_q, error_q, done_q, busy};
       REG_COUNT:  read_now = count_q;
       REG_METRIC: read_now = {15'd0, metric_q};
       default:    read_now = 32'd0;
@@ -181,7 +187,7 @@
     case (addr_reg)
       REG_CTRL:   read_after_write = {28'd0, irq_enable_next, run_next};
       REG_CODE:   read_after_write = {20'd0, code_m_next, 6'd0, code_r_next};
-      REG_STATUS: read_after_write = {28'd0, core_reset_next, error_next, done_next, busy};
+      REG_STATUS: read_after_write = {27'd0, tie_next, core_reset_next, error_next, done_next, busy};
       REG_COUNT:  read_after_write = count_next;
       REG_METRIC: read_after_write = {15'd0, metric_next};
       default:    read_after_write = 32'd0;
@@ -212,6 +218,6 @@
   // Every access is taken as a word access, and bursts need nothing special.
   logic unused_inputs;
 
-  assign unused_inputs = ^{haddr[1:0], htrans[0], hsize, hburst, hprot, hwdata[31:12], hwdata[7:4]};
+  assign unused_inputs = ^{haddr[1:0], htrans[0], hsize, hburst, hprot, hwdata[31:12], hwdata[7:5]};
 
 endmodule
--- a/rtl/rmdec_cdc.sv
+++ b/rtl/rmdec_cdc.sv
@@ -9,6 +9,7 @@
   input  logic        busy_core,
   input  logic        cw_done,
   input  logic [16:0] metric_best,
+  input  logic        tie_best,       // slot 1 valid at the metric of slot 0
 
   input  logic        hclk,
   input  logic        hresetn,
@@ -19,7 +20,8 @@
   output logic        core_busy,
   output logic        core_in_reset,
   output logic        done_event,
-  output logic [16:0] done_metric
+  output logic [16:0] done_metric,
+  output logic        done_tie
 );
 
   // RUN TO THE CORE
@@ -60,12 +62,13 @@
   end
 
   // DONE TOGGLE AND STATUS WORD
-  // The toggle and the held metric are cleared by the fabric reset only. A core
+  // The toggle and the held status are cleared by the fabric reset only. A core
   // reset must not flip the toggle, or the fabric could see an event before it
   // sees the reset.
   logic        cw_done_d;
   logic        done_toggle;
   logic [16:0] metric_hold;
+  logic        tie_hold;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -79,9 +82,11 @@
     if (!fabric_rst_core_n) begin
       done_toggle <= 1'b0;
       metric_hold <= 17'd0;
+      tie_hold <= 1'b0;
     end else if (cw_done_d) begin
       done_toggle <= !done_toggle;
       metric_hold <= metric_best;
+      tie_hold <= tie_best;
     end
   end
 
@@ -145,7 +150,8 @@
 
   assign done_event = settled && (done_sync != done_prev);
 
-  // The held metric is stable for thousands of cycles around each event.
+  // The held status is stable for thousands of cycles around each event.
   assign done_metric = metric_hold;
+  assign done_tie = tie_hold;
 
 endmodule
