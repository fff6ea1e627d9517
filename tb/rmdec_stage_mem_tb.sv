`timescale 1ns / 1ps

module rmdec_stage_mem_tb;

  localparam real        PERIOD_NS      = 8.0;
  localparam logic [1:0] SRC_BANK       = 2'd0;
  localparam logic [1:0] SRC_PAIR       = 2'd1;
  localparam logic [1:0] SRC_LEAF       = 2'd2;
  localparam int         REGION_WORDS   = 128;  // words of levels 3 to 9 in each bank
  localparam int         RETURN_TIMEOUT = 12;   // cycles from a read request to its data

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // UNIT UNDER TEST
  logic             rd_req = 1'b0;
  logic [8:0]       rd_addr = '0;
  logic             rd_tag = 1'b0;
  logic             wr_req = 1'b0;
  logic [8:0]       wr_addr = '0;
  logic [7:0][63:0] wr_data = '0;
  logic             pass_start = 1'b0;
  logic [1:0]       pass_src = SRC_BANK;
  logic [3:0]       pass_level = '0;
  logic [3:0]       pass_store = '0;
  logic             prune_done = 1'b0;
  logic [7:0][2:0]  surv_parent = '0;
  logic             rd_valid;
  logic             rd_data_tag;
  logic [7:0][63:0] rd_data;

  rmdec_stage_mem dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_tag      (rd_tag),
    .wr_req      (wr_req),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .pass_start  (pass_start),
    .pass_src    (pass_src),
    .pass_level  (pass_level),
    .pass_store  (pass_store),
    .prune_done  (prune_done),
    .surv_parent (surv_parent),
    .rd_valid    (rd_valid),
    .rd_data_tag (rd_data_tag),
    .rd_data     (rd_data)
  );

  // Bank enables as each macro wrapper receives them.
  logic [7:0] bank_enabled;

  assign bank_enabled = {dut.u_s7.en, dut.u_s6.en, dut.u_s5.en, dut.u_s4.en,
                         dut.u_s3.en, dut.u_s2.en, dut.u_s1.en, dut.u_s0.en};

  // RANDOM SOURCE
  logic [31:0] random_state = 32'h1234_5678;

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

  function automatic logic [7:0][63:0] random_words();
    logic [7:0][63:0] words;
    for (int p = 0; p < 8; p++) begin
      words[p] = {next_random(), next_random()};
    end
    return words;
  endfunction

  // ADDRESSING
  function automatic int region_base(input int level);
    return 128 - (1 << (level - 2));
  endfunction

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int t = 0; t < width; t++) begin
      result |= ((value >> t) & 1) << (width - 1 - t);
    end
    return result;
  endfunction

  // REFERENCE
  // The banks' words, the pointer table ptr[p][l] (index l - 3) and the selects and mask of
  // the current bank-source pass, all as the specification defines them.
  logic [63:0] memory [8][REGION_WORDS];
  bit          known [8][REGION_WORDS];
  int          pointer [8][8];
  int          select [8];
  logic [7:0]  mask = 8'hff;
  int          parent [8];

  typedef struct {
    logic [7:0][63:0] words;
    bit [7:0]         sure;                   // path p's word is known
    logic             tag;
    int               asked;                  // cycle of the request
    int               address;
  } read_t;

  read_t expected [$];

  // SCOREBOARD
  int  errors = 0;
  bit  checking = 1'b0;
  int  reads_checked = 0;
  int  words_checked = 0;
  int  masked_reads = 0;                      // reads with some bank outside the mask
  int  single_bank_reads = 0;
  int  enables_checked = 0;
  int  passes = 0;
  int  prunes = 0;
  int  prunes_at_start = 0;                   // prunes in the start cycle of a pass
  string phase = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t %s: %s", $time, phase, message);
    end
  endtask

  // The enables of the banks follow a request by one edge.
  logic [7:0] request_enables = 8'd0;
  logic [7:0] expect_enables = 8'd0;

  always @(posedge clk) begin
    expect_enables <= request_enables;
  end

  always @(negedge clk) begin
    if (checking) begin
      enables_checked++;
      if (bank_enabled !== expect_enables) begin
        fail($sformatf("bank enables %b, expected %b", bank_enabled, expect_enables));
      end

      if (rd_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail("rd_valid with no read outstanding");
        end else begin
          read_t read;
          read = expected.pop_front();
          reads_checked++;
          if (rd_data_tag !== read.tag) begin
            fail($sformatf("read of word %0d: tag %b, expected %b", read.address, rd_data_tag, read.tag));
          end
          for (int p = 0; p < 8; p++) begin
            if (read.sure[p]) begin
              words_checked++;
              if (rd_data[p] !== read.words[p]) begin
                fail($sformatf("read of word %0d: path %0d got %h, expected %h (bank %0d)",
                               read.address, p, rd_data[p], read.words[p], read.words[p][63:56]));
              end
            end
          end
        end
      end else if (rd_valid !== 1'b0) begin
        fail("rd_valid unknown");
      end

      if (expected.size() != 0 && cycle - expected[0].asked > RETURN_TIMEOUT) begin
        fail($sformatf("read of word %0d asked in cycle %0d never returned", expected[0].address,
                       expected[0].asked));
        void'(expected.pop_front());
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, as in the other unit benches. Each call of step() is one
  // cycle of requests. wr_data carries the word of the write asked for in the cycle before, as
  // the lanes give it, and is random in every other cycle.
  bit               write_data_due = 1'b0;
  logic [7:0][63:0] write_data_next;
  logic             tag = 1'b0;
  bit               replay_due = 1'b0;        // the next step flips the tag

  task automatic step(input bit start, input logic [1:0] source, input int level, input int stored,
                      input bit read, input int read_address, input bit write, input int write_address,
                      input bit prune);
    logic [7:0][63:0] words;
    read_t            entry;

    @(negedge clk);
    wr_data <= write_data_due ? write_data_next : random_words();
    write_data_due = 1'b0;
    request_enables = 8'd0;

    if (replay_due) begin
      tag = ~tag;
      replay_due = 1'b0;
    end
    rd_tag <= tag;
    pass_start <= start;
    prune_done <= prune;
    rd_req <= read;
    wr_req <= write;
    rd_addr <= 9'(read ? read_address : next_random());
    wr_addr <= 9'(write ? write_address : next_random());

    // Pass start: the selects and mask are taken from the pointers before the stored levels
    // are pointed at the own bank. A prune in the same cycle takes the pointer table instead,
    // and the pass keeps the selects and mask of the pass before it.
    if (start) begin
      pass_src <= source;
      pass_level <= 4'(level);
      pass_store <= 4'((1 << stored) - 1);
      passes++;
    end
    if (start && prune) begin
      prunes_at_start++;
    end
    if (start && !prune) begin
      if (source == SRC_BANK && level >= 3 && level <= 9) begin
        mask = 8'd0;
        for (int p = 0; p < 8; p++) begin
          select[p] = pointer[p][level - 3];
          mask[select[p]] = 1'b1;
        end
      end
      for (int k = 1; k <= stored; k++) begin
        for (int p = 0; p < 8; p++) begin
          pointer[p][level - k - 3] = p;
        end
      end
    end

    // Prune: the survivors' parents come with the pulse and are held until the next one.
    if (prune) begin
      int copy [8][8];
      copy = pointer;
      for (int p = 0; p < 8; p++) begin
        surv_parent[p] <= 3'(parent[p]);
        for (int l = 0; l < 8; l++) begin
          pointer[p][l] = copy[parent[p]][l];
        end
      end
      prunes++;
    end

    if (read) begin
      entry.tag = tag;
      entry.asked = cycle;
      entry.address = read_address;
      for (int p = 0; p < 8; p++) begin
        entry.words[p] = memory[select[p]][read_address];
        entry.sure[p] = known[select[p]][read_address];
      end
      expected.push_back(entry);
      request_enables = mask;
      if (mask != 8'hff) begin
        masked_reads++;
      end
      if ($countones(mask) == 1) begin
        single_bank_reads++;
      end
    end

    // Every path writes its own bank. The bank number and address sit in the top bits.
    if (write) begin
      words = random_words();
      for (int p = 0; p < 8; p++) begin
        words[p][63:48] = {8'(p), 8'(write_address)};
        memory[p][write_address] = words[p];
        known[p][write_address] = 1'b1;
      end
      write_data_next = words;
      write_data_due = 1'b1;
      request_enables = 8'hff;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, SRC_BANK, 0, 0, 1'b0, 0, 1'b0, 0, 1'b0);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < RETURN_TIMEOUT + 4) begin
      idle(1);
      waited++;
    end
  endtask

  task automatic prune(input int parents [8]);
    parent = parents;
    step(1'b0, SRC_BANK, 0, 0, 1'b0, 0, 1'b0, 0, 1'b1);
  endtask

  // One pass: the start cycle, then the source reads (bank source only) and the writes of the
  // stored levels in random order, with gaps and replays as the sequencer makes them. The
  // first read may come in the start cycle.
  bit prune_at_start = 1'b0;                  // the next pass starts in a prune cycle

  task automatic pass(input string name, input logic [1:0] source, input int level, input int stored,
                      input int max_gap);
    int reads_total;
    int read_count;
    int writes [$];
    bit start;
    bit read;
    bit write;
    int write_address;
    int roll;

    phase = name;
    drain();
    reads_total = (source == SRC_BANK) ? (1 << (level - 3)) : 0;
    read_count = 0;
    for (int k = 1; k <= stored; k++) begin
      for (int w = 0; w < (1 << (level - k - 3)); w++) begin
        writes.push_back(region_base(level - k) + bit_reverse(w, level - k - 3));
      end
    end
    writes.shuffle();

    start = 1'b1;
    while (start || read_count < reads_total || writes.size() != 0) begin
      roll = pick(0, 9);
      read = 1'b0;
      write = 1'b0;
      write_address = 0;
      if (start && reads_total != 0) begin
        read = roll < 8 || prune_at_start;
      end else if (!start) begin
        if (writes.size() != 0 && (read_count == reads_total || roll < 4)) begin
          write = 1'b1;
          write_address = writes.pop_front();
        end else if (read_count < reads_total && roll < 8) begin
          read = 1'b1;
        end
      end
      step(start, source, level, stored, read, region_base(level) + bit_reverse(read_count, level - 3),
           write, write_address, start && prune_at_start);
      if (read) begin
        read_count++;
      end
      start = 1'b0;
      prune_at_start = 1'b0;

      // A replay asks again from an earlier beat under a new tag.
      if (read && read_count > 1 && pick(0, 39) == 0) begin
        replay_due = 1'b1;
        read_count = pick(0, read_count - 1);
      end
      if (max_gap != 0 && pick(0, 3) == 0) begin
        idle(pick(1, max_gap));
      end
    end
    idle(1);
  endtask

  // A pass whose start cycle carries a prune with these parents, and a read whenever the pass
  // reads the banks. The sequencer never does this.
  task automatic pass_in_prune(input string name, input logic [1:0] source, input int level, input int stored,
                               input int parents [8]);
    parent = parents;
    prune_at_start = 1'b1;
    pass(name, source, level, stored, 0);
  endtask

  // DIRECTED SEQUENCE
  // Regions are filled first, so every later read has a known word. Then prunes with one
  // parent for all, with a permutation and with a few parents, each followed by reads.
  task automatic directed();
    pass("fill levels 9 to 6 from the frame buffer", SRC_PAIR, 10, 4, 0);
    pass("fill levels 5 to 3 from level 6", SRC_BANK, 6, 3, 0);
    drain();

    prune('{3, 3, 3, 3, 3, 3, 3, 3});
    pass("level 6 after every path took parent 3, writing level 5", SRC_BANK, 6, 1, 2);

    prune('{5, 2, 7, 0, 6, 1, 4, 3});
    pass("level 5 after a permutation", SRC_BANK, 5, 1, 1);
    pass("level 6 after a permutation, still all bank 3", SRC_BANK, 6, 0, 0);

    prune('{1, 1, 6, 6, 6, 0, 0, 3});
    pass("level 5 after a prune to three parents", SRC_BANK, 5, 0, 2);
    pass("level 4 after a prune to three parents", SRC_BANK, 4, 0, 0);
    pass("leaf pass from the frame buffer", SRC_LEAF, 7, 0, 0);
    pass("level 5 after a leaf pass", SRC_BANK, 5, 0, 1);
    pass("level 9 after three prunes", SRC_BANK, 9, 0, 1);

    // The pass at level 7 leaves every select on bank 3. A start at level 5 would select banks
    // 0, 2, 4 and 5 and point level 4 at the own banks, where the prune points it at bank 3.
    pass("level 7 before a prune in a start cycle", SRC_BANK, 7, 0, 0);
    pass_in_prune("level 5 with a prune in its start cycle, writing level 4", SRC_BANK, 5, 1,
                  '{7, 7, 7, 7, 7, 7, 7, 7});
    pass("level 4 after a prune in a start cycle", SRC_BANK, 4, 0, 0);
    pass_in_prune("frame buffer to levels 9 to 6 with a prune in its start cycle", SRC_PAIR, 10, 4,
                  '{2, 2, 2, 2, 2, 2, 2, 2});
    pass("level 9 after a frame buffer pass that lost its start", SRC_BANK, 9, 0, 0);
    pass("level 6 after a frame buffer pass that lost its start", SRC_BANK, 6, 0, 0);
    drain();
  endtask

  // RANDOM SEQUENCE
  task automatic random_parents(output int parents [8]);
    int kind;
    int swap;
    int other;
    kind = pick(0, 4);
    for (int p = 0; p < 8; p++) begin
      parents[p] = p;
    end
    case (kind)
      0: begin
      end
      1: begin
        other = pick(0, 7);
        for (int p = 0; p < 8; p++) begin
          parents[p] = other;
        end
      end
      2: begin
        for (int p = 7; p > 0; p--) begin
          other = pick(0, p);
          swap = parents[p];
          parents[p] = parents[other];
          parents[other] = swap;
        end
      end
      default: begin
        for (int p = 0; p < 8; p++) begin
          parents[p] = pick(0, 7);
        end
      end
    endcase
  endtask

  task automatic random_step(input int n);
    int parents [8];
    int level;
    int roll;
    roll = pick(0, 9);
    if (roll < 3) begin
      random_parents(parents);
      phase = $sformatf("random prune %0d", n);
      prune(parents);
      if (pick(0, 1) == 0) begin
        idle(pick(0, 3));
      end
    end else if (roll < 7) begin
      level = pick(3, 9);
      pass($sformatf("random pass %0d, level %0d from the banks", n, level), SRC_BANK, level,
           pick(0, (level - 3 < 4) ? level - 3 : 4), pick(0, 1) == 1 ? 0 : 3);
    end else if (roll < 8) begin
      level = pick(3, 9);
      random_parents(parents);
      pass_in_prune($sformatf("random pass %0d, level %0d from the banks, in a prune cycle", n, level), SRC_BANK,
                    level, pick(0, (level - 3 < 4) ? level - 3 : 4), parents);
    end else if (roll < 9) begin
      level = pick(6, 10);
      pass($sformatf("random pass %0d, level %0d from the frame buffer", n, level), SRC_PAIR, level,
           pick(1, (level - 3 < 4) ? level - 3 : 4), 0);
    end else begin
      pass($sformatf("random pass %0d, leaf from the frame buffer", n), SRC_LEAF, pick(6, 10), 0, 0);
    end
  endtask

  // MAIN
  int seed;
  int steps;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 600;
    end
    random_state = 32'(seed) ^ 32'h6a09_e667;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 8; l++) begin
        pointer[p][l] = p;
      end
      select[p] = p;
      parent[p] = p;
      for (int a = 0; a < REGION_WORDS; a++) begin
        known[p][a] = 1'b0;
      end
    end

    // The reset must fall, because the pointer table's clock is gated off during the reset.
    #1 rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;

    directed();
    for (int n = 0; n < steps; n++) begin
      random_step(n);
    end
    drain();
    idle(4);
    phase = "end";
    if (expected.size() != 0) begin
      fail($sformatf("%0d reads never returned", expected.size()));
    end

    // A bench that saw too little judges nothing.
    if (reads_checked < steps || masked_reads < steps / 4 || single_bank_reads == 0 || prunes < steps / 10 ||
        prunes_at_start < steps / 20) begin
      fail($sformatf("too little traffic: %0d reads, %0d masked, %0d from one bank, %0d prunes, %0d in a start cycle",
                     reads_checked, masked_reads, single_bank_reads, prunes, prunes_at_start));
    end
    $display("%0d passes, %0d prunes (%0d in a start cycle), %0d reads checked (%0d masked, %0d from one bank), %0d words, %0d cycles of enables, seed %0d",
             passes, prunes, prunes_at_start, reads_checked, masked_reads, single_bank_reads, words_checked,
             enables_checked, seed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 2_000_000.0);
    $display("ERROR watchdog expired in %s", phase);
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
