`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS  = 8.0;
  localparam real HCLK_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES   = 8;     // minimum low time in cycles of the reset's own clock
  localparam int  CHECK_CYCLES   = 50;    // clk cycles watched after each release

  // CLOCKS
  // hclk starts 3 ns late, so the two clocks never share an edge. Every clock edge falls on a
  // whole nanosecond.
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

  // OUTPUT CHECK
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

  // REGISTER CHECK
  // The generated include names every flop bit of the registers that the RTL resets, by RTL
  // name or by netlist instance. For each reset it has a check function and a task that makes
  // those flops unknown. A register that carries data only with a valid flag passes that flag
  // as its qualifier, and it may be unknown after a release while the flag is a known 0.
  localparam int KNOWN = 0;               // check modes
  localparam int RESET = 1;
  localparam int UNKNOWN = 2;

  int register_errors = 0;

  `include "xcheck_registers.svh"

  function automatic int check_register(input string name, input string phase, input int mode,
                                        input logic [REGISTER_WIDTH-1:0] value,
                                        input logic [REGISTER_WIDTH-1:0] expected,
                                        input logic [REGISTER_WIDTH-1:0] mask,
                                        input logic qualifier = 1'b1);
    logic [REGISTER_WIDTH-1:0] unknown;
    logic good;
    unknown = {REGISTER_WIDTH{1'bx}} & mask;
    case (mode)
      RESET:   good = (value & mask) === (expected & mask);
      UNKNOWN: good = (value & mask) === unknown;
      default: good = !$isunknown(value & mask) || qualifier === 1'b0;
    endcase
    if (good) begin
      return 0;
    end
    register_errors++;
    if (register_errors <= 40) begin
      $display("ERROR %0t %s: %s is %0h, %s %0h", $realtime, phase, name, value & mask,
               mode == RESET ? "reset value" : "bits to check", mode == RESET ? expected & mask : mask);
    end
    return 1;
  endfunction

  task automatic report(input string phase, input string reset, input int wrong, input int registers,
                        input int flops);
    $display("%s: %0d of %0d registers (%0d flops) reset by %s wrong", phase, wrong, registers, flops, reset);
  endtask

  task automatic check_all(input string phase);
    report(phase, "rst_n", check_rst_n(phase, KNOWN), RST_N_REGISTERS, RST_N_FLOPS);
    report(phase, "hresetn", check_hresetn(phase, KNOWN), HRESETN_REGISTERS, HRESETN_FLOPS);
  endtask

  // RESETS
  int unsigned core_offset;
  int unsigned fabric_offset;

  // The flops of a reset are made unknown 0.25 ns past a whole nanosecond, seen to be unknown,
  // and the reset is asserted 0.1 ns later and checked 0.5 ns after that. No clock edge lies
  // in between, so only the asynchronous reset can have set them, and a flop that merely loads
  // a known value during reset is caught.
  task automatic core_reset();
    make_unknown_rst_n();
    #0.1;
    report("rst_n made unknown", "rst_n", check_rst_n("rst_n made unknown", UNKNOWN), RST_N_REGISTERS,
           RST_N_FLOPS);
    rst_n = 1'b0;
    $display("rst_n low at %0t", $realtime);
    #0.5;
    report("rst_n asserted", "rst_n", check_rst_n("rst_n asserted", RESET), RST_N_REGISTERS, RST_N_FLOPS);
    #(RESET_CYCLES * CLK_PERIOD_NS - 1.0);
    report("rst_n held", "rst_n", check_rst_n("rst_n held", RESET), RST_N_REGISTERS, RST_N_FLOPS);
    #0.5;
    rst_n = 1'b1;
  endtask

  // hresetn falls and rises 1.35 ns after rising edges of hclk, low for its minimum time.
  task automatic fabric_reset();
    repeat (1 + fabric_offset) @(posedge hclk);
    #1.25;
    make_unknown_hresetn();
    #0.1;
    report("hresetn made unknown", "hresetn", check_hresetn("hresetn made unknown", UNKNOWN),
           HRESETN_REGISTERS, HRESETN_FLOPS);
    hresetn = 1'b0;
    $display("hresetn low at %0t", $realtime);
    #0.5;
    report("hresetn asserted", "hresetn", check_hresetn("hresetn asserted", RESET), HRESETN_REGISTERS,
           HRESETN_FLOPS);
    repeat (RESET_CYCLES) @(posedge hclk);
    #0.85;
    report("hresetn held", "hresetn", check_hresetn("hresetn held", RESET), HRESETN_REGISTERS, HRESETN_FLOPS);
    #0.5;
    hresetn = 1'b1;
  endtask

  // After a release the outputs are watched on every falling clock edge, and then every reset
  // register must hold a known value.
  task automatic settle(input string phase);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    #0.5;
    check_all(phase);
  endtask

  initial begin
    core_offset   = 1 + ($urandom % 15);
    fabric_offset = 1 + ($urandom % 3);

    // BOTH RESETS, OVERLAPPING
    fork
      begin
        #(20.25 + core_offset);
        core_reset();
      end
      fabric_reset();
    join
    settle("both resets released");

    // CORE RESET ALONE
    #(0.75 + core_offset);
    core_reset();
    settle("rst_n released");

    // FABRIC RESET ALONE
    fabric_reset();
    settle("hresetn released");

    $display("%0d output errors, %0d register errors", errors, register_errors);
    if (errors == 0 && register_errors == 0) begin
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
