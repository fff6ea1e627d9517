`timescale 1ns / 1ps

module rmdec_sram_wrapper_tb;

  localparam real PERIOD_NS = 8.0;

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // WRAPPERS
  int wide_errors;
  int narrow_errors;
  bit wide_finished;
  bit narrow_finished;

  rmdec_sram_wrapper_check #(.WIDE(1'b1)) u_wide (
    .clk      (clk),
    .errors   (wide_errors),
    .finished (wide_finished)
  );

  rmdec_sram_wrapper_check #(.WIDE(1'b0)) u_narrow (
    .clk      (clk),
    .errors   (narrow_errors),
    .finished (narrow_finished)
  );

  // RESULT
  initial begin
    wait (wide_finished && narrow_finished);
    if (wide_errors + narrow_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in the 512x64 wrapper, %0d in the 256x32 wrapper",
               wide_errors, narrow_errors);
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 2_000_000.0);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule

// One wrapper against a reference memory, with its read data clock watched.
module rmdec_sram_wrapper_check #(
  parameter bit WIDE      = 1'b1,
  parameter int ADDR_BITS = WIDE ? 9 : 8,
  parameter int DATA_BITS = WIDE ? 64 : 32
) (
  input  logic clk,
  output int   errors,
  output bit   finished
);

  localparam int    WORDS = 1 << ADDR_BITS;
  localparam string NAME  = WIDE ? "512x64" : "256x32";
  localparam int    HOT_WORDS = 8;              // addresses that most accesses hit

  // UNIT UNDER TEST
  logic                 rst_n = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 en = 1'b0;
  logic                 we = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [DATA_BITS-1:0] din = '0;
  logic [DATA_BITS-1:0] bm = '0;
  logic [DATA_BITS-1:0] dout;

  if (WIDE) begin : g_wrapper
    rmdec_sram_512x64 dut (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .en      (en),
      .we      (we),
      .addr    (addr),
      .din     (din),
      .bm      (bm),
      .dout    (dout)
    );
  end else begin : g_wrapper
    rmdec_sram_256x32 dut (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .en      (en),
      .we      (we),
      .addr    (addr),
      .din     (din),
      .bm      (bm),
      .dout    (dout)
    );
  end

  // RANDOM SOURCE
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    logic [31:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [DATA_BITS-1:0] random_word();
    return DATA_BITS'({next_random(), next_random()});
  endfunction

  // REFERENCE
  // The model takes each access at the rising edge that the wrapper takes it, and keeps the
  // words read at the last two edges, since the data flops show a read one edge later.
  logic [DATA_BITS-1:0] memory [WORDS];
  logic [DATA_BITS-1:0] word_last;
  logic [DATA_BITS-1:0] word_before;
  bit                   read_last = 1'b0;
  bit                   read_before = 1'b0;
  bit                   scan_last = 1'b0;

  always @(posedge clk) begin
    read_before <= read_last;
    word_before <= word_last;
    scan_last <= scan_en;
    read_last <= rst_n && en && !we;
    word_last <= memory[addr];
    if (rst_n && en && we) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
    end
  end

  // DATA CLOCK
  int data_edges = 0;

  always @(posedge g_wrapper.dut.data_clk) begin
    data_edges++;
  end

  // CHECKS
  // Outputs are judged at the falling edge, for the rising edge just passed. The data clock
  // must rise exactly when the previous edge took a read (or the test enable is set), and dout
  // must show the word of the latest read that is at least one edge old.
  bit                   checking = 1'b0;
  bit                   dout_known = 1'b0;
  logic [DATA_BITS-1:0] expect_dout;
  int                   cycles_checked = 0;
  int                   reads = 0;
  int                   writes = 0;
  int                   reads_checked = 0;
  int                   edges_seen = 0;
  int                   holds_checked = 0;
  int                   scan_cycles = 0;
  string                word_read = "word just read";
  string                word_held = "held since the last read";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s: %s", $time, NAME, message);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      edges_seen += data_edges;
      if (data_edges != int'(read_before || scan_last)) begin
        fail($sformatf("%0d rising edges of the data clock, expected %0d (read at the previous edge %0d, scan_en %0d)",
                       data_edges, int'(read_before || scan_last), read_before, scan_last));
      end
      if (read_before) begin
        expect_dout = word_before;
        dout_known = 1'b1;
        reads_checked++;
      end else if (dout_known) begin
        holds_checked++;
      end
      if (dout_known && dout !== expect_dout) begin
        fail($sformatf("dout %h, expected %h (%s)", dout, expect_dout, read_before ? word_read : word_held));
      end
    end
    data_edges = 0;
  end

  // STIMULUS
  // Inputs change on the falling edge, as in the other unit benches.
  localparam int OP_IDLE  = 0;
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  logic [ADDR_BITS-1:0] hot [HOT_WORDS];

  function automatic logic [ADDR_BITS-1:0] random_address();
    if (pick(0, 3) != 0) begin
      return hot[pick(0, HOT_WORDS - 1)];
    end
    return ADDR_BITS'(next_random());
  endfunction

  task automatic access(input int op, input logic [ADDR_BITS-1:0] where, input bit full_mask);
    @(negedge clk);
    addr <= where;
    din <= random_word();
    bm <= full_mask ? '1 : random_word();
    case (op)
      OP_READ: begin
        en <= 1'b1;
        we <= 1'b0;
        reads++;
      end
      OP_WRITE: begin
        en <= 1'b1;
        we <= 1'b1;
        writes++;
      end
      default: begin
        // an idle cycle may still show a write enable without the memory enable
        en <= 1'b0;
        we <= pick(0, 1) == 1;
      end
    endcase
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      access(OP_IDLE, ADDR_BITS'(next_random()), 1'b0);
    end
  endtask

  task automatic segment();
    logic [ADDR_BITS-1:0] where;
    case (pick(0, 6))
      // mixed traffic
      0, 1: begin
        repeat (pick(1, 24)) begin
          case (pick(0, 9))
            0, 1, 2, 3: access(OP_READ, random_address(), 1'b0);
            4, 5, 6:    access(OP_WRITE, random_address(), pick(0, 1) == 1);
            default:    access(OP_IDLE, random_address(), 1'b0);
          endcase
        end
      end
      // back-to-back reads
      2: begin
        repeat (pick(2, 12)) begin
          access(OP_READ, random_address(), 1'b0);
        end
      end
      // one read, then writes and idle cycles that dout must hold through
      3: begin
        access(OP_READ, random_address(), 1'b0);
        repeat (pick(1, 10)) begin
          access(pick(0, 1) == 1 ? OP_WRITE : OP_IDLE, random_address(), pick(0, 1) == 1);
        end
      end
      // a write and a read of the same word, with and without a gap
      4: begin
        where = random_address();
        access(OP_WRITE, where, pick(0, 1) == 1);
        idle(pick(0, 1));
        access(OP_READ, where, 1'b0);
      end
      // long idle stretch
      5: begin
        idle(pick(1, 20));
      end
      // test enable: the data clock runs, and dout still shows the last word read
      default: begin
        @(negedge clk);
        en <= 1'b0;
        scan_en <= 1'b1;
        scan_cycles++;
        repeat (pick(0, 3)) begin
          @(negedge clk);
          scan_cycles++;
        end
        @(negedge clk);
        scan_en <= 1'b0;
      end
    endcase
  endtask

  // MAIN
  int seed;
  int cycles;

  initial begin
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    random_state = 32'(seed) ^ (WIDE ? 32'h9e37_79b9 : 32'h7f4a_7c15);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int i = 0; i < HOT_WORDS; i++) begin
      hot[i] = ADDR_BITS'(next_random());
    end

    #1 rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;

    // Every word is written once, so the reference knows the whole memory.
    for (int a = 0; a < WORDS; a++) begin
      access(OP_WRITE, ADDR_BITS'(a), 1'b1);
    end
    idle(3);

    while (cycles_checked < cycles) begin
      segment();
    end
    idle(4);
    checking = 1'b0;

    // A bench that saw too little judges nothing.
    if (reads_checked < cycles / 10 || holds_checked < cycles / 10 || scan_cycles == 0) begin
      fail($sformatf("too little traffic: %0d reads checked, %0d holds checked, %0d scan cycles",
                     reads_checked, holds_checked, scan_cycles));
    end
    $display("%s: %0d cycles, %0d reads, %0d writes, %0d scan cycles, %0d data clock edges, %0d errors",
             NAME, cycles_checked, reads, writes, scan_cycles, edges_seen, errors);
    finished = 1'b1;
  end

endmodule
