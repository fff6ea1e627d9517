`timescale 1ns / 1ps

module rmdec_fht_engine_tb;

  // UNITS UNDER TEST
  // One engine that serves every path, and two of three engines (paths 1, 4, 7 and 2, 5).
  localparam int UNITS = 3;

  function automatic int unit_engines(input int unit);
    return (unit == 0) ? 1 : 3;
  endfunction

  function automatic int unit_engine(input int unit);
    return (unit == 0) ? 0 : unit;
  endfunction

  localparam logic [1:0] KIND_REPETITION  = 2'd0;
  localparam logic [1:0] KIND_FULL_RATE   = 2'd1;
  localparam logic [1:0] KIND_FIRST_ORDER = 2'd2;

  localparam real PERIOD_NS      = 8.0;
  localparam int  DONE_TIMEOUT   = 200;   // cycles from the last group
  localparam int  QUIET_CYCLES   = 24;    // watched after a leaf that no engine serves

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // LEAF INPUT STREAM
  logic         leaf_start = 1'b0;
  logic [1:0]   leaf_kind = KIND_FIRST_ORDER;
  logic [3:0]   leaf_k = 4'd2;
  logic         leaf_in_valid = 1'b0;
  logic [7:0]   leaf_in_group = 8'd0;
  logic [255:0] leaf_in_llr = '0;
  logic         leaf_in_last = 1'b0;

  // CANDIDATE PORTS
  logic [UNITS-1:0][7:0]       cand_wr;
  logic [UNITS-1:0][7:0][16:0] cand_pen0;
  logic [UNITS-1:0][7:0][16:0] cand_pen1;
  logic [UNITS-1:0][7:0][7:0]  cand_bits0;
  logic [UNITS-1:0][7:0][7:0]  cand_bits1;
  logic [UNITS-1:0]            fht_done;

  // leaf_start is driven but not connected, because the engine has no such input.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    rmdec_fht_engine #(
      .ENGINE       (unit_engine(u)),
      .LEAF_ENGINES (unit_engines(u))
    ) u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .leaf_kind     (leaf_kind),
      .leaf_k        (leaf_k),
      .leaf_in_valid (leaf_in_valid),
      .leaf_in_group (leaf_in_group),
      .leaf_in_llr   (leaf_in_llr),
      .leaf_in_last  (leaf_in_last),
      .cand_wr       (cand_wr[u]),
      .cand_pen0     (cand_pen0[u]),
      .cand_pen1     (cand_pen1[u]),
      .cand_bits0    (cand_bits0[u]),
      .cand_bits1    (cand_bits1[u]),
      .fht_done      (fht_done[u])
    );
  end

  // SCOREBOARD
  int errors = 0;
  int leaves_checked = 0;

  int          llr [8][32];
  logic [16:0] expect_pen0 [8];
  logic [16:0] expect_pen1 [8];
  logic [7:0]  expect_bits0 [8];
  logic [7:0]  expect_bits1 [8];

  bit    checking = 1'b0;        // outputs are watched
  bit    leaf_open = 1'b0;       // a leaf is in flight
  bit    leaf_served = 1'b0;     // the open leaf is first-order
  string leaf_name = "";
  int    last_cycle = -1;        // edge that took the last group

  int writes [UNITS][8];
  int dones [UNITS];
  int latency_max [UNITS];

  function automatic bit serves(input int unit, input int path);
    return (path % unit_engines(unit)) == unit_engine(unit);
  endfunction

  function automatic int budget(input int unit);
    return (8 + unit_engines(unit) - 1) / unit_engines(unit) + 7;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t %s: %s", $time, leaf_name, message);
    end
  endtask

  always @(posedge clk) begin
    if (leaf_open && leaf_in_valid && leaf_in_last) begin
      last_cycle <= cycle;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_check
    always @(posedge clk) begin
      if (checking) begin
        if ($isunknown(cand_wr[u]) || $isunknown(fht_done[u])) begin
          fail($sformatf("unit %0d: cand_wr or fht_done unknown", u));
        end

        for (int p = 0; p < 8; p++) begin
          if (cand_wr[u][p] === 1'b1) begin
            if (!serves(u, p)) begin
              fail($sformatf("unit %0d wrote path %0d, which it does not serve", u, p));
            end else if (!leaf_open || !leaf_served) begin
              fail($sformatf("unit %0d wrote path %0d outside a first-order leaf", u, p));
            end else if (dones[u] != 0) begin
              fail($sformatf("unit %0d wrote path %0d after fht_done", u, p));
            end else begin
              writes[u][p]++;
              if (cand_pen0[u][p] !== expect_pen0[p] || cand_bits0[u][p] !== expect_bits0[p]) begin
                fail($sformatf("unit %0d path %0d rank 0: penalty %0d bits %b, expected %0d %b",
                               u, p, cand_pen0[u][p], cand_bits0[u][p], expect_pen0[p], expect_bits0[p]));
              end
              if (cand_pen1[u][p] !== expect_pen1[p] || cand_bits1[u][p] !== expect_bits1[p]) begin
                fail($sformatf("unit %0d path %0d rank 1: penalty %0d bits %b, expected %0d %b",
                               u, p, cand_pen1[u][p], cand_bits1[u][p], expect_pen1[p], expect_bits1[p]));
              end
            end
          end
        end

        if (fht_done[u] === 1'b1) begin
          if (!leaf_open || !leaf_served) begin
            fail($sformatf("unit %0d: fht_done outside a first-order leaf", u));
          end else if (last_cycle < 0) begin
            fail($sformatf("unit %0d: fht_done before the last group", u));
          end else begin
            for (int p = 0; p < 8; p++) begin
              if (serves(u, p) && writes[u][p] == 0 && cand_wr[u][p] !== 1'b1) begin
                fail($sformatf("unit %0d: fht_done before path %0d was written", u, p));
              end
            end
            if (cycle - last_cycle > budget(u)) begin
              fail($sformatf("unit %0d: fht_done %0d cycles after the last group, budget %0d",
                             u, cycle - last_cycle, budget(u)));
            end
            if (cycle - last_cycle > latency_max[u]) begin
              latency_max[u] = cycle - last_cycle;
            end
          end
          dones[u]++;
        end
      end
    end
  end

  // REFERENCE
  function automatic bit parity(input int value);
    return ^value[5:0];
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic reference(input int k);
    int size;
    int transform [32];
    int total;
    int best;
    int second;
    size = 1 << k;
    for (int p = 0; p < 8; p++) begin
      total = 0;
      for (int i = 0; i < size; i++) begin
        total += magnitude(llr[p][i]);
      end
      for (int j = 0; j < size; j++) begin
        transform[j] = 0;
        for (int i = 0; i < size; i++) begin
          transform[j] += parity(i & j) ? -llr[p][i] : llr[p][i];
        end
      end

      // ascending j with strict compares, so the lower j keeps a tie
      best = -1;
      second = -1;
      for (int j = 0; j < size; j++) begin
        if (best < 0 || magnitude(transform[j]) > magnitude(transform[best])) begin
          second = best;
          best = j;
        end else if (second < 0 || magnitude(transform[j]) > magnitude(transform[second])) begin
          second = j;
        end
      end

      expect_pen0[p]  = 17'((total - magnitude(transform[best])) / 2);
      expect_pen1[p]  = 17'((total - magnitude(transform[second])) / 2);
      expect_bits0[p] = 8'((best << 1) | (transform[best] < 0 ? 1 : 0));
      expect_bits1[p] = 8'((second << 1) | (transform[second] < 0 ? 1 : 0));
    end
  endtask

  // RANDOM SOURCE
  // A private generator keeps the leaves the same in every simulator for one seed.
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

  function automatic int clamp(input int value);
    return (value > 127) ? 127 : (value < -127) ? -127 : value;
  endfunction

  // STIMULUS
  // Inputs change on the falling edge. Driven at the rising edge, the engine's flops on gated
  // clocks took the new value in Verilator.
  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int t = 0; t < width; t++) begin
      result |= ((value >> t) & 1) << (width - 1 - t);
    end
    return result;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      leaf_start    <= 1'b0;
      leaf_in_valid <= 1'b0;
      leaf_in_last  <= 1'b0;
      leaf_in_group <= 8'(next_random());
      leaf_in_llr   <= {8{next_random()}};
    end
  endtask

  task automatic open_leaf(input string name, input logic [1:0] kind, input int k);
    leaf_name = name;
    leaf_served = (kind == KIND_FIRST_ORDER);
    last_cycle = -1;
    for (int u = 0; u < UNITS; u++) begin
      dones[u] = 0;
      for (int p = 0; p < 8; p++) begin
        writes[u][p] = 0;
      end
    end
    if (leaf_served) begin
      reference(k);
    end
    leaf_open = 1'b1;
  endtask

  // Streams the groups of the leaf in the order given, with gaps of up to max_gap cycles.
  task automatic stream(input logic [1:0] kind, input int k, input int order [8], input int max_gap,
                        input int start_lead);
    int groups;
    groups = (1 << k) / 4;

    @(negedge clk);
    leaf_start <= 1'b1;
    leaf_kind  <= kind;
    leaf_k     <= 4'(k);
    idle(start_lead - 1);
    for (int n = 0; n < groups; n++) begin
      if (n != 0) begin
        idle(pick(0, max_gap));
      end
      @(negedge clk);
      leaf_start    <= 1'b0;
      leaf_in_valid <= 1'b1;
      leaf_in_group <= 8'(order[n]);
      leaf_in_last  <= (n == groups - 1);
      for (int p = 0; p < 8; p++) begin
        for (int q = 0; q < 4; q++) begin
          leaf_in_llr[8 * (4 * p + q) +: 8] <= 8'(llr[p][4 * order[n] + q]);
        end
      end
    end
    idle(1);
  endtask

  task automatic close_leaf();
    int waited;
    bit all_done;
    waited = 0;
    if (leaf_served) begin
      do begin
        @(posedge clk);
        waited++;
        all_done = 1'b1;
        for (int u = 0; u < UNITS; u++) begin
          if (dones[u] == 0) begin
            all_done = 1'b0;
          end
        end
      end while (!all_done && waited < DONE_TIMEOUT);
      // a few more cycles to catch a late write or a second done
      repeat (4) @(posedge clk);
      for (int u = 0; u < UNITS; u++) begin
        if (dones[u] != 1) begin
          fail($sformatf("unit %0d: %0d fht_done pulses, expected 1", u, dones[u]));
        end
        for (int p = 0; p < 8; p++) begin
          if (serves(u, p) && writes[u][p] != 1) begin
            fail($sformatf("unit %0d path %0d written %0d times, expected once", u, p, writes[u][p]));
          end
        end
      end
    end else begin
      repeat (QUIET_CYCLES) @(posedge clk);
    end
    leaf_open = 1'b0;
    leaves_checked++;
  endtask

  task automatic run_leaf(input string name, input logic [1:0] kind, input int k, input bit shuffle,
                          input int max_gap);
    int order [8];
    int groups;
    int swap;
    int other;
    groups = (1 << k) / 4;
    for (int n = 0; n < 8; n++) begin
      order[n] = (n < groups) ? bit_reverse(n, k - 2) : 0;
    end
    if (shuffle) begin
      for (int n = groups - 1; n > 0; n--) begin
        other = pick(0, n);
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
    end

    open_leaf(name, kind, k);
    stream(kind, k, order, max_gap, shuffle ? pick(1, 3) : 1);
    close_leaf();
  endtask

  // LEAF CONTENTS
  task automatic fill_all(input int value);
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 32; i++) begin
        llr[p][i] = value;
      end
    end
  endtask

  task automatic fill_random_path(input int p, input int k);
    int style;
    int size;
    int amplitude;
    int index;
    bit sign;
    size = 1 << k;
    style = pick(0, 5);
    index = pick(0, size - 1);
    sign = pick(0, 1) == 1;
    amplitude = pick(1, 127);
    for (int i = 0; i < 32; i++) begin
      case (style)
        0: llr[p][i] = pick(-127, 127);
        1: llr[p][i] = pick(-3, 3);
        2: llr[p][i] = (pick(0, 2) == 0) ? 0 : (pick(0, 1) == 1 ? 127 : -127);
        3: llr[p][i] = (pick(0, 3) == 0) ? pick(-127, 127) : 0;
        // a noisy first-order codeword, so the best two are close
        4: llr[p][i] = clamp(((sign ^ parity(i & index)) ? -amplitude : amplitude) + pick(-40, 40));
        default: llr[p][i] = ((sign ^ parity(i & index)) ? -127 : 127);
      endcase
    end
  endtask

  // Hand-worked values that the reference must reproduce before it judges the engine.
  task automatic expect_reference(input int p, input logic [16:0] pen0, input logic [7:0] bits0,
                                  input logic [16:0] pen1, input logic [7:0] bits1);
    if (expect_pen0[p] != pen0 || expect_bits0[p] != bits0
        || expect_pen1[p] != pen1 || expect_bits1[p] != bits1) begin
      fail($sformatf("reference path %0d gives %0d %b / %0d %b, worked by hand %0d %b / %0d %b",
                     p, expect_pen0[p], expect_bits0[p], expect_pen1[p], expect_bits1[p],
                     pen0, bits0, pen1, bits1));
    end
  endtask

  // DIRECTED LEAVES
  task automatic directed_leaves();
    int base [16];

    // 4 points: rank 1 is codeword 0011 (j = 2, b = 0) at penalty 30, not a repeat of 0000
    fill_all(0);
    base = '{40, 30, 20, 10, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 4; i++) begin
        llr[p][i] = base[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      llr[1][i] = -base[i];
      llr[2][i] = base[3 - i];
      llr[3][i] = (i == 1) ? -base[i] : base[i];
    end
    // garbage beyond the leaf must be ignored, it is never streamed anyway
    for (int i = 4; i < 32; i++) begin
      llr[4][i] = 99;
    end
    open_leaf("four-point leaf", KIND_FIRST_ORDER, 2);
    expect_reference(0, 0, 8'b000, 30, 8'b100);
    expect_reference(1, 0, 8'b001, 30, 8'b101);
    expect_reference(2, 0, 8'b000, 30, 8'b101);
    leaf_open = 1'b0;
    run_leaf("four-point leaf", KIND_FIRST_ORDER, 2, 1'b0, 0);

    // 8 points: best j = 0, second j = 4 (codeword 00001111) at penalty 15
    fill_all(0);
    base = '{40, 30, 20, 10, 5, 4, 3, 3, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 8; i++) begin
        llr[p][i] = (p % 2 == 1) ? -base[i] : base[i];
      end
    end
    open_leaf("eight-point leaf", KIND_FIRST_ORDER, 3);
    expect_reference(0, 0, 8'b0000, 15, 8'b1000);
    expect_reference(1, 0, 8'b0001, 15, 8'b1001);
    leaf_open = 1'b0;
    run_leaf("eight-point leaf", KIND_FIRST_ORDER, 3, 1'b0, 1);

    // 16 points: codeword j = 5, b = 1 with one flip, second j = 13; the padded copy j = 21 must not appear
    fill_all(0);
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 16; i++) begin
        llr[p][i] = (1 ^ parity(i & 5)) ? -(20 + i) : (20 + i);
      end
      llr[p][3] = -llr[p][3];
    end
    open_leaf("sixteen-point leaf", KIND_FIRST_ORDER, 4);
    expect_reference(0, 23, 8'b0_1011, 165, 8'b1_1010);
    leaf_open = 1'b0;
    run_leaf("sixteen-point leaf", KIND_FIRST_ORDER, 4, 1'b0, 3);

    // ties in |F|, across signs and between best and second
    fill_all(0);
    llr[0][0] = 10;                    // F[j] = 10 for every j
    llr[1][0] = -10;                   // F[j] = -10 for every j
    llr[2][1] = 10;                    // F = 10, -10, 10, -10
    llr[3][1] = -10;                   // F = -10, 10, -10, 10
    llr[4][0] = 10;
    llr[4][3] = -10;                   // |F[1]| = |F[2]| = 20
    for (int i = 0; i < 4; i++) begin
      llr[5][i] = 10;                  // F[0] = 40, others 0
      llr[6][i] = (i == 2) ? 7 : -7;   // |F[j]| = 14 for every j
    end
    llr[7][2] = 1;
    llr[7][3] = -1;                    // F = 0, 2, 0, -2
    open_leaf("ties", KIND_FIRST_ORDER, 2);
    expect_reference(0, 0, 8'b000, 0, 8'b010);
    expect_reference(1, 0, 8'b001, 0, 8'b011);
    expect_reference(2, 0, 8'b000, 0, 8'b011);
    expect_reference(3, 0, 8'b001, 0, 8'b010);
    expect_reference(4, 0, 8'b010, 0, 8'b100);
    expect_reference(5, 0, 8'b000, 20, 8'b010);
    expect_reference(6, 7, 8'b001, 7, 8'b010);
    expect_reference(7, 0, 8'b010, 0, 8'b111);
    leaf_open = 1'b0;
    run_leaf("ties", KIND_FIRST_ORDER, 2, 1'b0, 0);

    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 32; i++) begin
        llr[p][i] = (i < 4 * (p + 1)) ? ((p + i) % 3 == 0 ? 5 : -5) : 0;
      end
    end
    run_leaf("ties at 32 points", KIND_FIRST_ORDER, 5, 1'b0, 0);

    // all-zero input
    for (int k = 2; k <= 5; k++) begin
      fill_all(0);
      open_leaf("all-zero leaf", KIND_FIRST_ORDER, k);
      expect_reference(0, 0, 8'b00, 0, 8'b10);
      leaf_open = 1'b0;
      run_leaf($sformatf("all-zero leaf, k = %0d", k), KIND_FIRST_ORDER, k, 1'b0, 0);
    end

    // saturated inputs
    for (int k = 2; k <= 5; k++) begin
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 32; i++) begin
          case (p)
            0: llr[p][i] = 127;
            1: llr[p][i] = -127;
            2: llr[p][i] = parity(i & ((1 << k) - 1)) ? -127 : 127;
            3: llr[p][i] = parity(i & 1) ? 127 : -127;
            4: llr[p][i] = (i == 0) ? -127 : 127;
            5: llr[p][i] = (i % 3 == 0) ? 127 : -127;
            6: llr[p][i] = (i == 1) ? 127 : 0;
            default: llr[p][i] = (i < (1 << k) / 2) ? 127 : -127;
          endcase
        end
      end
      open_leaf("saturated leaf", KIND_FIRST_ORDER, k);
      expect_reference(0, 0, 8'b0, ((1 << k) * 127) / 2, 8'b10);
      expect_reference(1, 0, 8'b1, ((1 << k) * 127) / 2, 8'b10);
      leaf_open = 1'b0;
      run_leaf($sformatf("saturated leaf, k = %0d", k), KIND_FIRST_ORDER, k, 1'b0, 0);
    end
  endtask

  // RESET IN THE MIDDLE OF A LEAF
  // Nothing of the cut leaf may come out, and the next leaf must be clean. The reset falls with
  // group 8 + delay when delay is negative, else delay cycles after the last group.
  task automatic reset_mid_leaf(input int delay);
    for (int p = 0; p < 8; p++) begin
      fill_random_path(p, 5);
    end
    open_leaf($sformatf("leaf cut by reset (%0d)", delay), KIND_FIRST_ORDER, 5);
    leaf_served = 1'b0;
    @(negedge clk);
    leaf_start <= 1'b1;
    leaf_kind  <= KIND_FIRST_ORDER;
    leaf_k     <= 4'd5;
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
      leaf_start    <= 1'b0;
      leaf_in_valid <= 1'b1;
      leaf_in_group <= 8'(bit_reverse(n, 3));
      leaf_in_last  <= (n == 7);
      leaf_in_llr   <= {8{next_random()}};
      if (n == 8 + delay) begin
        rst_n <= 1'b0;
      end
    end
    if (delay >= 0) begin
      idle(delay + 1);
      rst_n <= 1'b0;
    end
    idle(8);
    rst_n <= 1'b1;
    close_leaf();
  endtask

  // MAIN
  int seed;
  int random_leaves;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("leaves=%d", random_leaves)) begin
      random_leaves = 3000;
    end
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int u = 0; u < UNITS; u++) begin
      latency_max[u] = 0;
    end

    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;

    directed_leaves();

    for (int n = 0; n < random_leaves; n++) begin
      int k;
      int roll;
      logic [1:0] kind;
      roll = pick(0, 9);
      kind = (roll == 0) ? KIND_REPETITION : (roll == 1) ? KIND_FULL_RATE : KIND_FIRST_ORDER;
      k = (kind == KIND_FULL_RATE) ? pick(2, 3) : pick(2, 5);
      for (int p = 0; p < 8; p++) begin
        fill_random_path(p, k);
      end
      run_leaf($sformatf("random leaf %0d (kind %0d, k = %0d)", n, kind, k), kind, k, 1'b1,
               pick(0, 1) == 1 ? 0 : 7);
      if (pick(0, 3) == 0) begin
        idle(pick(0, 6));
      end
      if (n == random_leaves / 3) begin
        reset_mid_leaf(-1);
      end
      if (n == 2 * random_leaves / 3) begin
        reset_mid_leaf(3);
      end
    end

    for (int u = 0; u < UNITS; u++) begin
      $display("unit %0d (ENGINE %0d of %0d): longest fht_done latency %0d cycles, budget %0d",
               u, unit_engine(u), unit_engines(u), latency_max[u], budget(u));
    end
    $display("%0d leaves, %0d errors, seed %0d", leaves_checked, errors, seed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 2_000_000.0);
    $display("ERROR watchdog expired in %s", leaf_name);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
