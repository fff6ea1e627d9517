// Path list pruner that keeps the best 8 of 16 candidates and holds the slot metrics.
module rmdec_pruner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       cand_wr,
  input  logic [7:0][16:0] cand_pen0,
  input  logic [7:0][16:0] cand_pen1,
  input  logic [7:0][7:0]  cand_bits0,
  input  logic [7:0][7:0]  cand_bits1,

  input  logic             prune_go,
  input  logic             prune_first,
  input  logic             prune_last,
  output logic             prune_done,
  output logic [7:0][2:0]  surv_parent,
  output logic [7:0]       surv_rank,
  output logic [7:0][7:0]  surv_bits,
  output logic [7:0]       slot_valid,
  output logic [7:0][16:0] metric,
  output logic             cw_done
);

  // CANDIDATE REGISTERS
  // Candidate c = 2 * slot + rank.
  logic [15:0][16:0] penalty;
  logic [15:0][7:0]  leaf_bits;

  for (genvar p = 0; p < 8; p++) begin : g_candidate
    logic        candidate_clk;
    logic [16:0] penalty0;
    logic [16:0] penalty1;
    logic [7:0]  bits0;
    logic [7:0]  bits1;

    rmdec_clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (cand_wr[p]),
      .test_enable (scan_en),
      .gclk        (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      penalty0 <= cand_pen0[p];
      penalty1 <= cand_pen1[p];
      bits0    <= cand_bits0[p];
      bits1    <= cand_bits1[p];
    end

    assign penalty[2 * p]       = penalty0;
    assign penalty[2 * p + 1]   = penalty1;
    assign leaf_bits[2 * p]     = bits0;
    assign leaf_bits[2 * p + 1] = bits1;
  end

  // PRUNE SEQUENCE
  logic rank_step;
  logic select_step;
  logic last_rank;
  logic last_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_step   <= 1'b0;
      select_step <= 1'b0;
      last_rank   <= 1'b0;
      last_select <= 1'b0;
      prune_done  <= 1'b0;
      cw_done     <= 1'b0;
    end else begin
      rank_step   <= prune_go;
      select_step <= rank_step;
      last_rank   <= prune_go && prune_last;
      last_select <= last_rank;
      prune_done  <= select_step;
      cw_done     <= select_step && last_select;
    end
  end

  // CYCLE 1: CANDIDATE METRICS
  // A first prune starts from slot 0 alone at metric 0, whatever the registers hold.
  logic [15:0][16:0] cand_metric;
  logic [15:0]       cand_valid;
  logic [15:0][16:0] cand_metric_q;
  logic [15:0]       cand_valid_q;
  logic              metric_clk;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (prune_first) begin
        cand_metric[c] = penalty[c];
        cand_valid[c]  = (c < 2);
      end else begin
        cand_metric[c] = metric[c / 2] + penalty[c];
        cand_valid[c]  = slot_valid[c / 2];
      end
    end
  end

  rmdec_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (prune_go),
    .test_enable (scan_en),
    .gclk        (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    cand_metric_q <= cand_metric;
    cand_valid_q  <= cand_valid;
  end

  // CYCLE 2: PAIRWISE COMPARISONS
  // Entry pair_index(a, b), a < b: candidate a goes before b (valid first, then lower metric,
  // then lower index).
  function automatic int pair_index(input int a, input int b);
    return a * 15 - a * (a - 1) / 2 + b - a - 1;
  endfunction

  logic [119:0] ahead;
  logic [119:0] ahead_q;
  logic         compare_clk;

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      for (int b = a + 1; b < 16; b++) begin
        if (cand_valid_q[a] != cand_valid_q[b]) begin
          ahead[pair_index(a, b)] = cand_valid_q[a];
        end else begin
          ahead[pair_index(a, b)] = (cand_metric_q[a] <= cand_metric_q[b]);
        end
      end
    end
  end

  rmdec_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (rank_step),
    .test_enable (scan_en),
    .gclk        (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    ahead_q <= ahead;
  end

  // CYCLE 3: WIN COUNT AND SURVIVOR SELECT
  logic [15:0][3:0]  place;
  logic [7:0][15:0]  pick;
  logic [7:0][16:0]  next_metric;
  logic [7:0]        next_valid;
  logic [7:0][2:0]   next_parent;
  logic [7:0]        next_rank;
  logic [7:0][7:0]   next_bits;
  logic              survivor_clk;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      place[c] = 4'd0;
      for (int d = 0; d < 16; d++) begin
        if (d < c) begin
          place[c] = place[c] + {3'd0, ahead_q[pair_index(d, c)]};
        end else if (d > c) begin
          place[c] = place[c] + {3'd0, !ahead_q[pair_index(c, d)]};
        end
      end
    end
    for (int t = 0; t < 8; t++) begin
      for (int c = 0; c < 16; c++) begin
        pick[t][c] = (place[c] == 4'(t));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      next_metric[t] = '0;
      next_valid[t]  = 1'b0;
      next_parent[t] = '0;
      next_rank[t]   = 1'b0;
      next_bits[t]   = '0;
      for (int c = 0; c < 16; c++) begin
        next_metric[t] = next_metric[t] | ({17{pick[t][c]}} & cand_metric_q[c]);
        next_valid[t]  = next_valid[t] | (pick[t][c] & cand_valid_q[c]);
        next_parent[t] = next_parent[t] | ({3{pick[t][c]}} & 3'(c / 2));
        next_rank[t]   = next_rank[t] | (pick[t][c] & ((c % 2) == 1));
        next_bits[t]   = next_bits[t] | ({8{pick[t][c]}} & leaf_bits[c]);
      end
    end
  end

  rmdec_clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      (select_step),
    .test_enable (scan_en),
    .gclk        (survivor_clk)
  );

  always_ff @(posedge survivor_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_valid;
    end
  end

  always_ff @(posedge survivor_clk) begin
    metric      <= next_metric;
    surv_parent <= next_parent;
    surv_rank   <= next_rank;
    surv_bits   <= next_bits;
  end

endmodule
