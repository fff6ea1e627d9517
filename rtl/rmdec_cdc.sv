// Crossings between the core clock and the fabric clock.
module rmdec_cdc (
  input  logic        clk,
  input  logic        core_rst_n,     // core reset after its synchronizer
  input  logic        test_mode,
  output logic        run_core,
  output logic [1:0]  code_r_core,
  output logic [3:0]  code_m_core,
  input  logic        busy_core,
  input  logic        cw_done,
  input  logic [16:0] metric_best,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,          // core reset pin
  input  logic        run,
  input  logic [1:0]  code_r,
  input  logic [3:0]  code_m,
  output logic        core_busy,
  output logic        core_in_reset,
  output logic        done_event,
  output logic [16:0] done_metric
);

  // RUN TO THE CORE
  rmdec_sync #(
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (run),
    .q     (run_core)
  );

  // CODE TO THE CORE
  // The register block's copy of CODE changes only at a rise of RUN, one hclk
  // cycle before RUN is sent, and the core takes it at the rise of its
  // synchronized RUN, so it needs no synchronizer.
  assign code_r_core = code_r;
  assign code_m_core = code_m;

  // FABRIC RESET IN THE CORE
  logic fabric_rst_core_n;

  rmdec_reset_sync u_fabric_reset_sync (
    .clk       (clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_core_n)
  );

  // BUSY SOURCE
  logic busy_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy_core;
    end
  end

  // DONE TOGGLE AND STATUS WORD
  // The toggle and the held metric are cleared by the fabric reset only. A core
  // reset must not flip the toggle, or the fabric could see an event before it
  // sees the reset.
  logic        cw_done_d;
  logic        done_toggle;
  logic [16:0] metric_hold;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cw_done_d <= 1'b0;
    end else begin
      cw_done_d <= cw_done;
    end
  end

  always_ff @(posedge clk or negedge fabric_rst_core_n) begin
    if (!fabric_rst_core_n) begin
      done_toggle <= 1'b0;
      metric_hold <= 17'd0;
    end else if (cw_done_d) begin
      done_toggle <= !done_toggle;
      metric_hold <= metric_best;
    end
  end

  // BUSY TO THE FABRIC
  // Reset to 1 so that BUSY reads 1 until the core's value has crossed.
  rmdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy_q),
    .q     (core_busy)
  );

  // CORE RESET TO THE FABRIC
  logic core_running;

  rmdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rst_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // DONE TO THE FABRIC
  logic       done_sync;
  logic       done_prev;
  logic [2:0] settle;
  logic       settled;

  rmdec_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (done_toggle),
    .q     (done_sync)
  );

  // After either reset the previous toggle is reloaded without an event until
  // four cycles after both resets have been released.
  assign settled = (settle == 3'd4);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 3'd0;
      done_prev <= 1'b0;
    end else begin
      done_prev <= done_sync;
      if (core_in_reset) begin
        settle <= 3'd0;
      end else if (!settled) begin
        settle <= settle + 3'd1;
      end
    end
  end

  assign done_event = settled && (done_sync != done_prev);

  // The held metric is stable for thousands of cycles around each event.
  assign done_metric = metric_hold;

endmodule
