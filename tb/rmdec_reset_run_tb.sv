`timescale 1ns/1ps

module rmdec_reset_run_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] CODE   = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COUNT  = 12'h00C;

  localparam logic [31:0] RUN        = 32'h0000_0001;
  localparam logic [31:0] CODE_RESET = 32'h0000_0A03;

  localparam real HCLK_PERIOD = 10.0;

  // CASES
  localparam int AFTER_WRITE      = 0;  // hresetn counted from the edge that sets RUN
  localparam int AFTER_CORE_RESET = 1;  // hresetn counted from the edge at which rst_n rises
  localparam int SHORT_RUN        = 2;  // RUN set for one or two hclk cycles, no reset
  localparam int FIRST_OFFSET     = -1; // the edge that ends the address phase of the write
  localparam int LAST_OFFSET      = 8;
  localparam int STOP_OFFSETS     = 4;  // offsets 0 to 3 also run with the source stopping
  localparam int SKEWS            = 4;  // clk phases of each case
  localparam int SHORT_SKEWS      = 16; // clk phases of each short run

  localparam int FRAME_BEATS  = 16;     // RM(0,6) and RM(1,6): 64 LLRs, four to a beat
  localparam int RESET_CYCLES = 8;      // hresetn low time in hclk cycles
  localparam int QUIET_CYCLES = 100;    // clk cycles watched after BUSY reads 0

  // The rest of a 16-beat frame, its decode, its message and BUSY's crossing take about 100
  // clk cycles. An RM(3,10) frame takes 256 beats and about 2,400 cycles to decode.
  localparam int BUSY_LIMIT = 400;      // clk cycles from the release of hresetn or the stop
  localparam int HANG_LIMIT = 8000;     // clk cycles waited more to report how a late case ends
  localparam int TAKE_LIMIT = 10;       // clk cycles from the stop for beat 0 of a short run
  localparam int PHASE_CYCLES = 4;      // hclk cycles after which clk edges fall at the same phase

  // CLOCKS
  real    clk_period = 8.0;
  real    clk_skew = 0.0;
  real    clk_origin = 0.0;             // rising hclk edge that clk_skew counts from
  bit     clk_on = 1'b0;
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  longint clk_cycle = 0;

  initial begin
    #2.0;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // The core clock stops low while both resets are asserted and starts again clk_skew after
  // a rising hclk edge, so each case sees its own alignment of the two clocks.
  always begin : core_clock
    wait (clk_on);
    clk = 1'b1;
    #(clk_period / 2.0);
    clk = 1'b0;
    #(clk_period / 2.0);
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // DUT
  logic        rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic [31:0] llr_data = 32'h0;
  logic        llr_ready;
  logic        msg_valid;
  logic [31:0] msg_data;
  logic        msg_last;
  logic        msg_ready = 1'b1;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'h0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [15:0] scan_out;

  rmdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_ready (llr_ready),
    .msg_valid (msg_valid),
    .msg_data  (msg_data),
    .msg_last  (msg_last),
    .msg_ready (msg_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // FAILURES
  string case_name = "";
  int    case_errors = 0;
  int    failed_cases = 0;
  int    cases = 0;

  function automatic void fail(string text);
    case_errors++;
    $display("BENCH FAIL %s: %s (%0.3f ns)", case_name, text, $realtime);
  endfunction

  // TEST FRAMES
  // The first two RM(0,6) and RM(1,6) records of the code vectors. A record is a header
  // (r, m, k), the beats, the message words and the metric.
  localparam int IMAGE_WORDS = 32768;

  logic [31:0] image [IMAGE_WORDS];
  logic [31:0] frame_beat [2][2][FRAME_BEATS];   // [r][frame][beat]
  logic [31:0] frame_message [2][2];
  int          code_r = 1;                       // code of the current case, RM(code_r,6)

  task automatic load_frames();
    int          position;
    int          found [2];
    int          r;
    int          m;
    int          k;
    logic [31:0] header;

    for (int i = 0; i < IMAGE_WORDS; i++) begin
      image[i] = 32'hFFFF_FFFF;
    end
    $readmemh("tests/cases/codes.hex", image);
    found = '{0, 0};
    position = 0;
    while (image[position] !== 32'hFFFF_FFFF && position < IMAGE_WORDS - 300) begin
      header = image[position];
      r = int'(header[31:24]);
      m = int'(header[23:16]);
      k = int'(header[15:0]);
      if (m == 6 && r <= 1 && found[r] < 2) begin
        for (int t = 0; t < FRAME_BEATS; t++) begin
          frame_beat[r][found[r]][t] = image[position + 1 + t];
        end
        frame_message[r][found[r]] = image[position + 1 + FRAME_BEATS];
        found[r]++;
      end
      position += 1 + (1 << m) / 4 + (k + 31) / 32 + 1;
    end
    if (found[0] < 2 || found[1] < 2) begin
      fail($sformatf("%0d RM(0,6) and %0d RM(1,6) records in tests/cases/codes.hex, 2 of each needed",
                     found[0], found[1]));
    end
  endtask

  // LLR SOURCE
  // A beat is on the port in every cycle, frames back to back from beat 0 at the start of a
  // case and after every core reset. Revision A takes a beat at an edge with llr_ready at 1,
  // revision B at an edge whose previous edge saw llr_ready at 1.
  bit registered_ready = 1'b0;
  bit source_on = 1'b0;
  bit source_finish = 1'b0;                      // offer only the rest of the frame in progress
  bit ready_copy = 1'b0;
  int source_frame = 0;
  int source_beat = 0;
  int beats = 0;
  int unknown_outputs = 0;

  always @(posedge clk) begin : source_handshake
    bit taken;
    taken = llr_valid === 1'b1 && rst_n === 1'b1 && (registered_ready ? ready_copy : llr_ready === 1'b1);
    if (rst_n === 1'b1 && $isunknown({llr_ready, msg_valid, msg_last})) begin
      unknown_outputs++;
    end
    if (taken) begin
      beats++;
      source_beat++;
      if (source_beat == FRAME_BEATS) begin
        source_frame++;
        source_beat = 0;
      end
    end
    ready_copy = llr_ready === 1'b1 && rst_n === 1'b1;
  end

  always @(negedge clk) begin : source_drive
    if (source_on && !(source_finish && source_beat == 0)) begin
      llr_valid <= 1'b1;
      llr_data <= frame_beat[code_r][source_frame % 2][source_beat];
    end else begin
      llr_valid <= 1'b0;
      llr_data <= $urandom();
    end
  end

  // MESSAGE SINK
  int words = 0;
  int messages = 0;
  int message_words = 0;
  int longest = 0;
  int wrong_words = 0;

  always @(posedge clk) begin : sink_handshake
    if (msg_valid === 1'b1 && msg_ready) begin
      words++;
      message_words++;
      if (msg_data !== frame_message[code_r][messages % 2]) begin
        wrong_words++;
      end
      if (msg_last === 1'b1) begin
        if (message_words > longest) longest = message_words;
        messages++;
        message_words = 0;
      end
    end
  end

  // The counts restart at every assertion of rst_n, after the clk edges of that instant have
  // been sampled, because a core reset drops every frame and message in flight.
  always @(negedge rst_n) begin : count_restart
    source_frame = 0;
    source_beat = 0;
    beats = 0;
    words = 0;
    messages = 0;
    message_words = 0;
    longest = 0;
    wrong_words = 0;
    unknown_outputs = 0;
  end

  // AHB MASTER
  // One transfer at a time: the address phase starts on a falling hclk edge and the task
  // returns at the rising edge that ends the data phase.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_value);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    @(posedge hclk);
    read_value = hrdata;
  endtask

  // Two writes to one register, the second address phase in the data phase of the first.
  task automatic ahb_write_pipelined(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(negedge hclk);
    hwdata = first;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = second;
    @(posedge hclk);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    ahb_transfer(1'b0, address, 32'h0, value);
    if (value !== want) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
    end
  endtask

  // STATUS is read until BUSY is 0.
  task automatic wait_not_busy(input int limit, output bit idle, output int cycles);
    logic [31:0] status;
    longint      start;
    start = clk_cycle;
    idle = 1'b0;
    while (!idle && clk_cycle - start <= longint'(limit)) begin
      ahb_transfer(1'b0, STATUS, 32'h0, status);
      idle = status[0] === 1'b0;
    end
    cycles = int'(clk_cycle - start);
  endtask

  // RESETS
  // A non-blocking assignment in an initial block is made blocking by one of the simulators,
  // so a reset at an edge is driven 1 ps after it, once every flop has sampled that edge.
  localparam real EDGE_DELAY = 0.001;
  localparam real MID_DELAY  = 4.0;     // between edges, clear of the falling edge that drives the bus

  real core_reset_ns;

  // Both resets low, the core clock restarted at a new skew, rst_n released and hresetn 6
  // hclk cycles after it, so the fabric never sees the core in reset.
  task automatic block_reset(input real skew);
    source_on = 1'b0;
    source_finish = 1'b0;
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_on = 1'b0;
    #(clk_period + 0.5);
    @(posedge hclk);
    clk_origin = $realtime;
    #(skew);
    clk_skew = skew;
    clk_on = 1'b1;
    repeat (RESET_CYCLES + 2) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
  endtask

  // hresetn falls just after its given edge, or between it and the next, and rises at the
  // same place RESET_CYCLES hclk cycles later.
  task automatic fabric_reset_after(input int edges, input bit mid);
    repeat (edges) @(posedge hclk);
    #(mid ? MID_DELAY : EDGE_DELAY);
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(mid ? MID_DELAY : EDGE_DELAY);
    hresetn = 1'b1;
  endtask

  // rst_n is low for its minimum length and rises just after a rising hclk edge.
  task automatic core_reset_to_hclk();
    int cycles;
    cycles = int'(core_reset_ns / HCLK_PERIOD);
    if (cycles * HCLK_PERIOD < core_reset_ns) cycles++;
    @(posedge hclk);
    #(cycles * HCLK_PERIOD - core_reset_ns + EDGE_DELAY);
    rst_n = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(EDGE_DELAY);
    rst_n = 1'b1;
  endtask

  // ONE CASE
  // After the fabric reset or the stop the core must finish what it took and go idle. Every
  // frame it took has 16 beats and gives one message word with msg_last, and at most one more
  // beat is taken, kept for the next run. Only the beat after a stopped frame's last beat is
  // kept, so a kept beat with no frame before it was admitted by RUN and has lost its frame.
  task automatic run_case(input int kind, input int offset, input bit mid, input bit stop, input real skew);
    logic [31:0] value;
    bit          idle;
    int          busy_cycles;
    int          late_cycles;
    string       longest_note;
    string       after;
    logic [31:0] code;
    int          frames;
    int          extra;
    int          quiet_beats;
    int          quiet_words;
    int          origin_cycles;
    int          ready_cycles;
    longint      start;

    cases++;
    case_errors = 0;
    if (kind == AFTER_WRITE) begin
      case_name = "write";
      code_r = 1;
    end else if (kind == AFTER_CORE_RESET) begin
      case_name = "core_reset";
      code_r = 0;
    end else begin
      case_name = "short_run";
      code_r = 1;
    end
    case_name = {case_name, $sformatf(" %0d", offset)};
    if (kind != SHORT_RUN) case_name = {case_name, mid ? " mid" : " edge"};
    if (stop) case_name = {case_name, " stop"};
    code = {20'h0, 4'd6, 6'd0, 2'(code_r)};
    block_reset(skew);

    // CODE AND START
    ahb_transfer(1'b1, CODE, code, value);
    expect_register(CODE, code, "CODE before the start");
    expect_register(STATUS, 32'h0, "STATUS before the start");
    source_on = 1'b1;

    if (kind == AFTER_WRITE) begin
      // The edge that ends the address phase is offset -1.
      fork
        ahb_transfer(1'b1, CTRL, RUN, value);
        begin
          @(negedge hclk);
          @(posedge hclk);
          fabric_reset_after(offset + 1, mid);
        end
      join
    end else if (kind == SHORT_RUN) begin
      // The writes start a whole number of PHASE_CYCLES after clk_origin, so that the skew
      // alone sets where RUN falls against clk. The clk cycles of block_reset would otherwise
      // shift them by an hclk cycle at some skews, and at 6.666 ns those repeat other phases.
      @(posedge hclk);
      origin_cycles = $rtoi(($realtime - clk_origin) / HCLK_PERIOD + 0.5);
      repeat ((PHASE_CYCLES - origin_cycles % PHASE_CYCLES) % PHASE_CYCLES) @(posedge hclk);

      // RUN is set for offset hclk cycles: pipelined writes for one, an idle cycle between
      // them for two. The source finishes only once beat 0 is taken, since a source that
      // finishes at a frame boundary offers nothing.
      if (offset == 1) begin
        ahb_write_pipelined(CTRL, RUN, 32'h0);
      end else begin
        ahb_transfer(1'b1, CTRL, RUN, value);
        ahb_transfer(1'b1, CTRL, 32'h0, value);
      end
      start = clk_cycle;
      while (beats == 0 && clk_cycle - start < longint'(TAKE_LIMIT)) begin
        @(posedge clk);
      end
      source_finish = 1'b1;
    end else begin
      ahb_transfer(1'b1, CTRL, RUN, value);
      start = clk_cycle;
      while (messages < 2 && clk_cycle - start < 2000) begin
        @(posedge clk);
      end
      if (messages < 2) begin
        fail($sformatf("%0d RM(0,6) messages in 2000 clk cycles before the core reset", messages));
      end
      core_reset_to_hclk();
      fabric_reset_after(offset, mid);
    end

    // FINISH
    if (stop) source_finish = 1'b1;
    wait_not_busy(BUSY_LIMIT, idle, busy_cycles);
    if (!idle) begin
      fail($sformatf("BUSY still 1 %0d clk cycles after hresetn rose, %0d beats taken, %0d words sent",
                     busy_cycles, beats, words));
      wait_not_busy(HANG_LIMIT, idle, late_cycles);
      busy_cycles += late_cycles;
    end

    // QUIET
    quiet_beats = beats;
    quiet_words = words;
    ready_cycles = 0;
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      if (llr_ready !== 1'b0) ready_cycles++;
    end
    if (idle && (beats != quiet_beats || words != quiet_words || ready_cycles != 0)) begin
      fail($sformatf("after BUSY read 0: %0d more beats, %0d more words, llr_ready not 0 in %0d cycles",
                     beats - quiet_beats, words - quiet_words, ready_cycles));
    end
    after = kind == SHORT_RUN ? "after the stop" : "after the fabric reset";
    expect_register(CTRL, 32'h0, {"CTRL ", after});
    expect_register(CODE, kind == SHORT_RUN ? code : CODE_RESET, {"CODE ", after});

    // COUNTS
    frames = beats / FRAME_BEATS;
    extra = beats % FRAME_BEATS;
    if (message_words > longest) longest = message_words;
    if (extra > 1) begin
      fail($sformatf("%0d beats taken: not whole frames of %0d beats with at most one kept after them",
                     beats, FRAME_BEATS));
    end
    if (extra == 1 && frames == 0) begin
      fail("one beat taken and kept with no frame before it: RUN admitted it, so it must start a frame");
    end
    if (kind == SHORT_RUN && frames != 1) begin
      fail($sformatf("%0d beats taken: a short run takes exactly one frame of %0d beats, and at most one beat after it",
                     beats, FRAME_BEATS));
    end
    longest_note = "";
    if (longest == 6) longest_note = " (RM(3,10))";
    if (messages != frames || words != frames || longest > 1) begin
      fail($sformatf("%0d beats taken and %0d words sent in %0d messages, the longest of %0d words%s",
                     beats, words, messages, longest, longest_note));
    end
    if (wrong_words != 0) begin
      fail($sformatf("%0d message words differ from the RM(%0d,6) messages", wrong_words, code_r));
    end
    if (unknown_outputs != 0) begin
      fail($sformatf("llr_ready, msg_valid or msg_last unknown in %0d clk cycles", unknown_outputs));
    end
    if (kind == SHORT_RUN) begin
      expect_register(COUNT, 32'(messages), "COUNT after the stop");
    end
    $display("NOTE %s: clk %0.3f ns from %0.3f ns after hclk, %0d beats, %0d words, %0d messages, BUSY %s after %0d clk cycles",
             case_name, clk_period, clk_skew, beats, words, messages, idle ? "0" : "1", busy_cycles);
    if (case_errors != 0) failed_cases++;
  endtask

  // MAIN
  initial begin : main
    string handshake;
    int    setup_errors;
    int    period_ps;
    int    skew_ps;
    int    group;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.0;
    if (!$value$plusargs("handshake=%s", handshake)) handshake = "direct";
    core_reset_ns = 8.0 * clk_period > 4.0 * HCLK_PERIOD ? 8.0 * clk_period : 4.0 * HCLK_PERIOD;
    $display("NOTE reset_run: clk %0.3f ns, hclk %0.1f ns, %s llr_ready", clk_period, HCLK_PERIOD, handshake);
    case_name = "setup";
    if (handshake == "registered") begin
      registered_ready = 1'b1;
    end else if (handshake != "direct") begin
      fail($sformatf("no handshake named %s", handshake));
    end
    load_frames();
    setup_errors = case_errors;

    // SWEEP
    // Each case runs at skews a quarter of the clk period apart, shifted by 1.13 ns from one
    // case to the next, so the clk edges fall at many places in the hclk cycle. Skews are
    // whole picoseconds, so that both simulators run the same phases.
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    group = 0;
    for (int kind = AFTER_WRITE; kind <= AFTER_CORE_RESET && setup_errors == 0; kind++) begin
      for (int offset = kind == AFTER_WRITE ? FIRST_OFFSET : 0; offset <= LAST_OFFSET; offset++) begin
        for (int mid = 0; mid <= 1; mid++) begin
          for (int stop = 0; stop <= (offset >= 0 && offset < STOP_OFFSETS ? 1 : 0); stop++) begin
            for (int j = 0; j < SKEWS; j++) begin
              skew_ps = (377 + 1130 * group + period_ps * j / SKEWS) % period_ps;
              run_case(kind, offset, mid[0], stop[0], skew_ps / 1000.0);
            end
            group++;
          end
        end
      end
    end

    // SHORT RUNS
    for (int length = 1; length <= 2 && setup_errors == 0; length++) begin
      for (int j = 0; j < SHORT_SKEWS; j++) begin
        skew_ps = (377 + 1130 * group + period_ps * j / SHORT_SKEWS) % period_ps;
        run_case(SHORT_RUN, length, 1'b0, 1'b0, skew_ps / 1000.0);
      end
      group++;
    end

    // VERDICT
    repeat (10) @(posedge hclk);
    $display("run reset_run: %0d cases, %0d failed", cases, failed_cases);
    if (setup_errors == 0 && failed_cases == 0 && cases > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL reset_run: %0d setup errors, %0d of %0d cases failed", setup_errors, failed_cases, cases);
      $fatal(1, "reset_run failed");
    end
  end

  // WATCHDOG
  initial begin
    #(2.0e7);
    $display("BENCH FAIL reset_run: watchdog, the run did not end within 20 ms");
    $fatal(1, "reset_run watchdog");
  end

endmodule
