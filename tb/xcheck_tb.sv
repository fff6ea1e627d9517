`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS  = 8.0;
  localparam real HCLK_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES   = 8;     // minimum low time in cycles of the reset's own clock
  localparam int  CHECK_CYCLES   = 50;    // clk cycles watched after the last release

  // CLOCKS
  // hclk starts 3 ns late, so the two clocks never share an edge.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // BLOCK
  // Every input but the resets is held at 0.
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        llr_ready;
  logic        msg_valid;
  logic [31:0] msg_data;
  logic        msg_last;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [15:0] scan_out;

  rmdec u_rmdec (
    .clk       (clk),
    .rst_n     (rst_n),
    .llr_valid (1'b0),
    .llr_data  (32'd0),
    .llr_ready (llr_ready),
    .msg_valid (msg_valid),
    .msg_data  (msg_data),
    .msg_last  (msg_last),
    .msg_ready (1'b0),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (32'd0),
    .hready    (1'b0),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // CHECK
  int errors = 0;
  bit checking = 1'b0;

  // A gate-level netlist drives scan_out from the last flop of each chain, which may be a
  // register without reset; with scan_en at 0 it carries nothing, so that run leaves it out.
  bit skip_scan_out = 1'b0;

  initial skip_scan_out = $test$plusargs("xcheck_skip_scan_out");

  task automatic check_outputs(input string edge_name);
    logic [22:0] controls;
    controls = {llr_ready, msg_valid, msg_last, hreadyout, hresp, irq, skip_scan_out ? 16'd0 : scan_out};
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t at %s: llr_ready %b msg_valid %b msg_last %b hreadyout %b hresp %b irq %b scan_out %b",
                 $time, edge_name, llr_ready, msg_valid, msg_last, hreadyout, hresp, irq, scan_out);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs("clk");
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_outputs("hclk");
    end
  end

  // RESETS
  // They overlap. rst_n falls and rises off the clock edges, hresetn just after rising edges of
  // hclk, so each is low for exactly its minimum time.
  int unsigned core_offset;
  int unsigned fabric_offset;

  initial begin
    core_offset   = 1 + ($urandom % 15);
    fabric_offset = 1 + ($urandom % 3);

    fork
      begin
        #(20.0 + core_offset);
        rst_n = 1'b0;
        $display("rst_n low at %0t", $time);
        #(RESET_CYCLES * CLK_PERIOD_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (1 + fabric_offset) @(posedge hclk);
        #1.0;
        hresetn = 1'b0;
        $display("hresetn low at %0t", $time);
        repeat (RESET_CYCLES) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
      end
    join

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("%0d clk cycles after the last reset release, %0d errors", CHECK_CYCLES, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #10_000.0;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
