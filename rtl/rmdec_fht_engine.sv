// First-order leaf engine with a 32-point Hadamard transform and a search for the best two outputs.
module rmdec_fht_engine #(
  parameter int ENGINE       = 0,
  parameter int LEAF_ENGINES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       leaf_kind,
  input  logic [3:0]       leaf_k,
  input  logic             leaf_in_valid,
  input  logic [7:0]       leaf_in_group,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0]     leaf_in_llr,   // only this engine's paths are read
  // verilator lint_on UNUSEDSIGNAL
  input  logic             leaf_in_last,

  output logic [7:0]       cand_wr,
  output logic [7:0][16:0] cand_pen0,
  output logic [7:0][16:0] cand_pen1,
  output logic [7:0][7:0]  cand_bits0,
  output logic [7:0][7:0]  cand_bits1,
  output logic             fht_done
);

  localparam logic [1:0] KIND_FIRST_ORDER = 2'd2;

  // Every engine runs the schedule of the busiest one, so the done pulses of all engines coincide.
  localparam int PATHS      = (8 - ENGINE + LEAF_ENGINES - 1) / LEAF_ENGINES;
  localparam int SLOTS      = (8 + LEAF_ENGINES - 1) / LEAF_ENGINES;
  localparam int LAST_SLOT  = SLOTS - 1;

  // search entries hold {magnitude, sign, index}
  localparam int ENTRY_BITS = 18;
  localparam int NODE_BITS  = 2 * ENTRY_BITS;

  // MERGE OF TWO SEARCH NODES
  // A node holds the best and second entries of a run of indices. The left node has the lower
  // indices, so it wins every tie.
  function automatic logic [NODE_BITS-1:0] merge_nodes(input logic [NODE_BITS-1:0] left,
                                                       input logic [NODE_BITS-1:0] right);
    logic [ENTRY_BITS-1:0] left_best;
    logic [ENTRY_BITS-1:0] left_second;
    logic [ENTRY_BITS-1:0] right_best;
    logic [ENTRY_BITS-1:0] right_second;
    logic [NODE_BITS-1:0]  merged;

    left_best    = left[NODE_BITS-1:ENTRY_BITS];
    left_second  = left[ENTRY_BITS-1:0];
    right_best   = right[NODE_BITS-1:ENTRY_BITS];
    right_second = right[ENTRY_BITS-1:0];

    if (left_best[17:6] >= right_best[17:6]) begin
      if (left_second[17:6] >= right_best[17:6]) begin
        merged = {left_best, left_second};
      end else begin
        merged = {left_best, right_best};
      end
    end else begin
      if (left_best[17:6] >= right_second[17:6]) begin
        merged = {right_best, left_best};
      end else begin
        merged = {right_best, right_second};
      end
    end

    return merged;
  endfunction

  // LEAF CAPTURE
  logic                            first_order_group;
  logic                            first_order_last;
  logic [3:0]                      leaf_size_log;
  logic [PATHS-1:0][7:0][31:0]     capture;

  assign first_order_group = leaf_in_valid && (leaf_kind == KIND_FIRST_ORDER);
  assign first_order_last  = first_order_group && leaf_in_last;

  for (genvar g = 0; g < 8; g++) begin : g_capture_group
    logic group_clk;

    rmdec_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (first_order_group && (leaf_in_group == 8'(g))),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    for (genvar s = 0; s < PATHS; s++) begin : g_capture_path
      logic [31:0] group_points;

      always_ff @(posedge group_clk) begin
        group_points <= leaf_in_llr[32 * (ENGINE + s * LEAF_ENGINES) +: 32];
      end

      assign capture[s][g] = group_points;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_size_log <= 4'd5;
    end else if (first_order_last) begin
      leaf_size_log <= leaf_k;
    end
  end

  // POINT MASK
  // Outputs j >= 2^k repeat the lower ones and inputs i >= 2^k are padding.
  logic [31:0] point_mask;

  always_comb begin
    case (leaf_size_log)
      4'd2:    point_mask = 32'h0000_000f;
      4'd3:    point_mask = 32'h0000_00ff;
      4'd4:    point_mask = 32'h0000_ffff;
      default: point_mask = 32'hffff_ffff;
    endcase
  end

  // ISSUE CONTROL
  logic       issuing;
  logic [2:0] issue_slot;
  logic       issue_valid;
  logic       issue_tail;

  assign issue_tail  = issuing && (issue_slot == 3'(LAST_SLOT));

  if (PATHS == SLOTS) begin : g_busiest
    assign issue_valid = issuing;
  end else begin : g_idle_slot
    assign issue_valid = issuing && (issue_slot < 3'(PATHS));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_slot <= 3'd0;
    end else if (first_order_last) begin
      issuing    <= 1'b1;
      issue_slot <= 3'd0;
    end else if (issuing) begin
      issuing    <= !issue_tail;
      issue_slot <= issue_slot + 3'd1;
    end
  end

  // PIPELINE CONTROL
  logic [4:0]      stage_valid;
  logic [5:0]      stage_tail;
  logic [4:0][2:0] stage_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tail  <= '0;
      stage_slot  <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue_valid};
      stage_tail  <= {stage_tail[4:0], issue_tail};
      stage_slot  <= {stage_slot[3:0], issue_slot};
    end
  end

  // STAGE 0: PATH SELECT AND PADDING
  logic [7:0][31:0]  issue_groups;
  logic [31:0][7:0]  issue_points;
  logic [31:0][7:0]  points_q;
  logic              points_clk;

  always_comb begin
    issue_groups = capture[0];
    for (int s = 1; s < PATHS; s++) begin
      if (issue_slot == 3'(s)) begin
        issue_groups = capture[s];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      issue_points[i] = point_mask[i] ? issue_groups[i / 4][8 * (i % 4) +: 8] : 8'd0;
    end
  end

  rmdec_clock_gate u_points_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gclk        (points_clk)
  );

  always_ff @(posedge points_clk) begin
    points_q <= issue_points;
  end

  // STAGE 1: BUTTERFLIES OF SPAN 1, 2, 4 AND PARTIAL SUMS OF |L|
  logic [31:0][8:0]  span1;
  logic [31:0][9:0]  span2;
  logic [31:0][10:0] span4;
  logic [31:0][6:0]  magnitude_in;
  logic [15:0][7:0]  sum_pairs;
  logic [7:0][8:0]   sum_quads;
  logic [3:0][9:0]   sum_octets;
  logic [31:0][10:0] span4_q;
  logic [3:0][9:0]   sum_octets_q;
  logic              span4_clk;

  for (genvar i = 0; i < 32; i++) begin : g_span1
    if ((i & 1) == 0) begin : g_sum
      assign span1[i] = {points_q[i][7], points_q[i]} + {points_q[i + 1][7], points_q[i + 1]};
    end else begin : g_difference
      assign span1[i] = {points_q[i - 1][7], points_q[i - 1]} - {points_q[i][7], points_q[i]};
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_span2
    if ((i & 2) == 0) begin : g_sum
      assign span2[i] = {span1[i][8], span1[i]} + {span1[i + 2][8], span1[i + 2]};
    end else begin : g_difference
      assign span2[i] = {span1[i - 2][8], span1[i - 2]} - {span1[i][8], span1[i]};
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_span4
    if ((i & 4) == 0) begin : g_sum
      assign span4[i] = {span2[i][9], span2[i]} + {span2[i + 4][9], span2[i + 4]};
    end else begin : g_difference
      assign span4[i] = {span2[i - 4][9], span2[i - 4]} - {span2[i][9], span2[i]};
    end
  end

  // Stage LLRs are limited to -127..127, so |L| fits 7 bits.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      magnitude_in[i] = points_q[i][7] ? 7'(-points_q[i]) : points_q[i][6:0];
    end
    for (int i = 0; i < 16; i++) begin
      sum_pairs[i] = {1'b0, magnitude_in[2 * i]} + {1'b0, magnitude_in[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum_quads[i] = {1'b0, sum_pairs[2 * i]} + {1'b0, sum_pairs[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum_octets[i] = {1'b0, sum_quads[2 * i]} + {1'b0, sum_quads[2 * i + 1]};
    end
  end

  rmdec_clock_gate u_span4_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gclk        (span4_clk)
  );

  always_ff @(posedge span4_clk) begin
    span4_q      <= span4;
    sum_octets_q <= sum_octets;
  end

  // STAGE 2: BUTTERFLIES OF SPAN 8 AND 16, S
  logic [31:0][11:0] span8;
  logic [31:0][12:0] span16;
  logic [11:0]       abs_sum;
  logic [31:0][12:0] transform_q;
  logic [11:0]       abs_sum_q2;
  logic              transform_clk;

  for (genvar i = 0; i < 32; i++) begin : g_span8
    if ((i & 8) == 0) begin : g_sum
      assign span8[i] = {span4_q[i][10], span4_q[i]} + {span4_q[i + 8][10], span4_q[i + 8]};
    end else begin : g_difference
      assign span8[i] = {span4_q[i - 8][10], span4_q[i - 8]} - {span4_q[i][10], span4_q[i]};
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_span16
    if ((i & 16) == 0) begin : g_sum
      assign span16[i] = {span8[i][11], span8[i]} + {span8[i + 16][11], span8[i + 16]};
    end else begin : g_difference
      assign span16[i] = {span8[i - 16][11], span8[i - 16]} - {span8[i][11], span8[i]};
    end
  end

  assign abs_sum = {2'b00, sum_octets_q[0]} + {2'b00, sum_octets_q[1]}
                 + {2'b00, sum_octets_q[2]} + {2'b00, sum_octets_q[3]};

  rmdec_clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (transform_clk)
  );

  always_ff @(posedge transform_clk) begin
    transform_q <= span16;
    abs_sum_q2  <= abs_sum;
  end

  // STAGE 3: MAGNITUDES AND FIRST TWO SEARCH LEVELS
  // |F| <= 32 x 127 fits 12 bits. Masked outputs enter at magnitude 0 and lose every tie to a
  // lower index, so they never reach either rank.
  logic [31:0][ENTRY_BITS-1:0] entry;
  logic [15:0][NODE_BITS-1:0]  pair_node;
  logic [7:0][NODE_BITS-1:0]   quad_node;
  logic [7:0][NODE_BITS-1:0]   quad_node_q;
  logic [11:0]                 abs_sum_q3;
  logic                        search_clk;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [11:0] magnitude;
      magnitude = transform_q[j][12] ? 12'(-transform_q[j]) : transform_q[j][11:0];
      entry[j]  = {point_mask[j] ? magnitude : 12'd0, transform_q[j][12], 5'(j)};
    end
    for (int m = 0; m < 16; m++) begin
      if (entry[2 * m][17:6] >= entry[2 * m + 1][17:6]) begin
        pair_node[m] = {entry[2 * m], entry[2 * m + 1]};
      end else begin
        pair_node[m] = {entry[2 * m + 1], entry[2 * m]};
      end
    end
    for (int m = 0; m < 8; m++) begin
      quad_node[m] = merge_nodes(pair_node[2 * m], pair_node[2 * m + 1]);
    end
  end

  rmdec_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  always_ff @(posedge search_clk) begin
    quad_node_q <= quad_node;
    abs_sum_q3  <= abs_sum_q2;
  end

  // STAGE 4: SEARCH LEVELS THREE AND FOUR
  logic [3:0][NODE_BITS-1:0] octet_node;
  logic [1:0][NODE_BITS-1:0] half_node;
  logic [1:0][NODE_BITS-1:0] half_node_q;
  logic [11:0]               abs_sum_q4;
  logic                      half_clk;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      octet_node[m] = merge_nodes(quad_node_q[2 * m], quad_node_q[2 * m + 1]);
    end
    for (int m = 0; m < 2; m++) begin
      half_node[m] = merge_nodes(octet_node[2 * m], octet_node[2 * m + 1]);
    end
  end

  rmdec_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_node_q <= half_node;
    abs_sum_q4  <= abs_sum_q3;
  end

  // STAGE 5: LAST SEARCH LEVEL AND PENALTIES
  logic [NODE_BITS-1:0]  final_node;
  logic [ENTRY_BITS-1:0] best;
  logic [ENTRY_BITS-1:0] second;
  logic [10:0]           best_penalty;
  logic [10:0]           second_penalty;
  logic [10:0]           pen0_q;
  logic [10:0]           pen1_q;
  logic [5:0]            bits0_q;
  logic [5:0]            bits1_q;
  logic                  result_clk;

  assign final_node    = merge_nodes(half_node_q[0], half_node_q[1]);
  assign best          = final_node[NODE_BITS-1:ENTRY_BITS];
  assign second        = final_node[ENTRY_BITS-1:0];
  // S - |F| is twice the sum of the disagreeing |L|, so it is always even.
  assign best_penalty   = 11'((abs_sum_q4 - best[17:6]) >> 1);
  assign second_penalty = 11'((abs_sum_q4 - second[17:6]) >> 1);

  rmdec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    pen0_q  <= best_penalty;
    pen1_q  <= second_penalty;
    bits0_q <= {best[4:0], best[5]};
    bits1_q <= {second[4:0], second[5]};
  end

  // CANDIDATE WRITE AND DONE
  logic [7:0] cand_wr_q;
  logic       done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_wr_q <= '0;
      done_q    <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (s < PATHS) begin
          cand_wr_q[ENGINE + s * LEAF_ENGINES] <= stage_valid[4] && (stage_slot[4] == 3'(s));
        end
      end
      done_q <= stage_tail[5];
    end
  end

  // OUTPUTS
  // Paths of other engines are tied low, so the top can pick path p from engine p mod LEAF_ENGINES.
  always_comb begin
    cand_wr    = '0;
    cand_pen0  = '0;
    cand_pen1  = '0;
    cand_bits0 = '0;
    cand_bits1 = '0;
    for (int s = 0; s < PATHS; s++) begin
      cand_wr[ENGINE + s * LEAF_ENGINES]    = cand_wr_q[ENGINE + s * LEAF_ENGINES];
      cand_pen0[ENGINE + s * LEAF_ENGINES]  = {6'd0, pen0_q};
      cand_pen1[ENGINE + s * LEAF_ENGINES]  = {6'd0, pen1_q};
      cand_bits0[ENGINE + s * LEAF_ENGINES] = {2'd0, bits0_q};
      cand_bits1[ENGINE + s * LEAF_ENGINES] = {2'd0, bits1_q};
    end
  end

  assign fht_done = done_q;

endmodule
