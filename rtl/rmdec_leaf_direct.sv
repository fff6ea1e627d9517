// Repetition and full-rate leaf candidates for all eight paths.
module rmdec_leaf_direct (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             leaf_start,
  input  logic [1:0]       leaf_kind,
  input  logic             leaf_in_valid,
  input  logic [7:0]       leaf_in_group,
  input  logic [255:0]     leaf_in_llr,
  input  logic             leaf_in_last,

  output logic [7:0]       cand_wr,
  output logic [7:0][16:0] cand_pen0,
  output logic [7:0][16:0] cand_pen1,
  output logic [7:0][7:0]  cand_bits0,
  output logic [7:0][7:0]  cand_bits1,
  output logic             cands_done
);

  localparam logic [1:0] KIND_REPETITION = 2'd0;
  localparam logic [1:0] KIND_FULL_RATE = 2'd1;

  logic             direct;                   // the current leaf is ours
  logic             repetition;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct <= 1'b0;
      repetition <= 1'b0;
    end else if (leaf_start) begin
      direct <= leaf_kind == KIND_REPETITION || leaf_kind == KIND_FULL_RATE;
      repetition <= leaf_kind == KIND_REPETITION;
    end
  end

  // GROUP REDUCTION
  // Sums of the negative and positive values, hard decisions and the least
  // magnitude with its element, for one group of each path.
  logic [7:0][8:0]  group_neg;
  logic [7:0][8:0]  group_pos;
  logic [7:0][3:0]  group_hard;
  logic [7:0][6:0]  group_min;
  logic [7:0][1:0]  group_min_index;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] llr;
      logic [6:0] mag;
      group_neg[p] = 9'd0;
      group_pos[p] = 9'd0;
      group_min[p] = 7'h7f;
      group_min_index[p] = 2'd0;
      for (int q = 0; q < 4; q++) begin
        llr = leaf_in_llr[8*(4*p + q) +: 8];
        mag = llr[7] ? 7'(-llr) : llr[6:0];
        group_hard[p][q] = llr[7];
        if (llr[7]) begin
          group_neg[p] = group_neg[p] + 9'(mag);
        end else begin
          group_pos[p] = group_pos[p] + 9'(mag);
        end
      end
      for (int q = 3; q >= 0; q--) begin
        llr = leaf_in_llr[8*(4*p + q) +: 8];
        mag = llr[7] ? 7'(-llr) : llr[6:0];
        if (mag <= group_min[p]) begin
          group_min[p] = mag;
          group_min_index[p] = 2'(q);
        end
      end
    end
  end

  // A full-rate leaf has at most two groups.
  group_range : assert property (@(posedge clk) disable iff (!rst_n || $isunknown({leaf_in_valid, direct, repetition, leaf_in_group})) !(leaf_in_valid && direct && !repetition && leaf_in_group[7:1] != 7'd0));

  // GROUP REGISTER
  // The reduced group is registered before the accumulators, so the long
  // wire from the lanes and the 17-bit sums sit in separate cycles.
  logic             take;
  logic             reduce_valid;
  logic             reduce_last;
  logic             reduce_group;
  logic [7:0][8:0]  reduce_neg;
  logic [7:0][8:0]  reduce_pos;
  logic [7:0][3:0]  reduce_hard;
  logic [7:0][6:0]  reduce_min;
  logic [7:0][1:0]  reduce_min_index;
  logic             reduce_clk;

  assign take = leaf_in_valid & direct;

  rmdec_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    reduce_group <= leaf_in_group[0];
    reduce_neg <= group_neg;
    reduce_pos <= group_pos;
    reduce_hard <= group_hard;
    reduce_min <= group_min;
    reduce_min_index <= group_min_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
      reduce_last <= 1'b0;
    end else begin
      reduce_valid <= take;
      reduce_last <= take & leaf_in_last;
    end
  end

  // ACCUMULATION
  // Groups may come in any order, so ties between groups also compare the
  // element index.
  logic [7:0][16:0] sum_neg;
  logic [7:0][16:0] sum_pos;
  logic [7:0][7:0]  hard;
  logic [7:0][6:0]  least;
  logic [7:0][2:0]  least_index;
  logic             acc_clk;

  rmdec_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (leaf_start | reduce_valid),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (leaf_start) begin
        sum_neg[p] <= 17'd0;
        sum_pos[p] <= 17'd0;
        hard[p] <= 8'd0;
        least[p] <= 7'h7f;
        least_index[p] <= 3'd7;
      end else begin
        sum_neg[p] <= sum_neg[p] + 17'(reduce_neg[p]);
        sum_pos[p] <= sum_pos[p] + 17'(reduce_pos[p]);
        // Halves by constant index, as in the lanes' fused splits
        if (reduce_group) begin
          hard[p][7:4] <= reduce_hard[p];
        end else begin
          hard[p][3:0] <= reduce_hard[p];
        end
        if (reduce_min[p] < least[p] || (reduce_min[p] == least[p] && {reduce_group, reduce_min_index[p]} < least_index[p])) begin
          least[p] <= reduce_min[p];
          least_index[p] <= {reduce_group, reduce_min_index[p]};
        end
      end
    end
  end

  // CANDIDATES
  // The candidates come straight from the accumulators, which hold from the
  // write strobe until the next leaf starts.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (repetition) begin
        if (sum_neg[p] <= sum_pos[p]) begin
          cand_pen0[p] = sum_neg[p];
          cand_pen1[p] = sum_pos[p];
          cand_bits0[p] = 8'd0;
          cand_bits1[p] = 8'd1;
        end else begin
          cand_pen0[p] = sum_pos[p];
          cand_pen1[p] = sum_neg[p];
          cand_bits0[p] = 8'd1;
          cand_bits1[p] = 8'd0;
        end
      end else begin
        cand_pen0[p] = 17'd0;
        cand_pen1[p] = 17'(least[p]);
        cand_bits0[p] = hard[p];
        cand_bits1[p] = hard[p] ^ (8'd1 << least_index[p]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_wr <= 8'd0;
      cands_done <= 1'b0;
    end else begin
      cand_wr <= {8{reduce_last}};
      cands_done <= reduce_last;
    end
  end

endmodule
