// Split and merge lanes with fused splits, write assembly and leaf input stream.
module rmdec_lanes (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pass_start,
  input  logic [1:0]       pass_src,          // 0 banks, 1 frame buffer pairs, 2 frame buffer leaf
  input  logic             pass_merge,
  input  logic [3:0]       pass_level,
  input  logic [3:0]       pass_store,        // bit i: level pass_level - 1 - i is stored
  input  logic             pass_leaf,
  input  logic [1:0]       pass_leaf_pos,
  input  logic [1:0]       pass_leaf_kind,
  input  logic [3:0]       pass_leaf_k,
  output logic             lanes_busy,

  input  logic             rd_valid,
  input  logic             rd_data_tag,
  input  logic [7:0][63:0] rd_data,
  output logic             wr_req,
  output logic [8:0]       wr_addr,
  output logic [7:0][63:0] wr_data,

  input  logic             fb_data_valid,
  input  logic             fb_data_high,
  input  logic             fb_data_tag,
  input  logic [31:0]      fb_rd_data,

  input  logic             vbit_valid,
  input  logic [31:0]      vbit_data,
  output logic             vbit_ready,
  output logic             nib_available,
  output logic             replay,
  output logic [8:0]       replay_beat,

  output logic             leaf_start,
  output logic [1:0]       leaf_kind,
  output logic [3:0]       leaf_k,
  output logic             leaf_in_valid,
  output logic [7:0]       leaf_in_group,
  output logic [255:0]     leaf_in_llr,
  output logic             leaf_in_last
);

  localparam logic [1:0] SRC_BANK = 2'd0;
  localparam logic [1:0] SRC_PAIR = 2'd1;
  localparam logic [1:0] SRC_LEAF = 2'd2;
  localparam int         FIFO_DEPTH = 8;

  // LLR ARITHMETIC
  function automatic logic [7:0] split_llr(input logic [7:0] a, input logic [7:0] b);
    logic [6:0] mag_a;
    logic [6:0] mag_b;
    logic [7:0] mag;
    mag_a = a[7] ? 7'(-a) : a[6:0];
    mag_b = b[7] ? 7'(-b) : b[6:0];
    mag = {1'b0, (mag_a < mag_b) ? mag_a : mag_b};
    return (a[7] ^ b[7]) ? -mag : mag;
  endfunction

  function automatic logic [7:0] merge_llr(input logic [7:0] a, input logic [7:0] b, input logic v);
    logic signed [8:0] sum;
    if (v) begin
      sum = $signed({b[7], b}) - $signed({a[7], a});
    end else begin
      sum = $signed({b[7], b}) + $signed({a[7], a});
    end
    if (sum > 9'sd127) begin
      return 8'sd127;
    end else if (sum < -9'sd127) begin
      return -8'sd127;
    end
    return sum[7:0];
  endfunction

  // Channel value -128 is taken as -127.
  function automatic logic [31:0] clamp_channel(input logic [31:0] word);
    logic [31:0] result;
    for (int q = 0; q < 4; q++) begin
      result[8*q +: 8] = (word[8*q +: 8] == 8'h80) ? 8'h81 : word[8*q +: 8];
    end
    return result;
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value, input logic [3:0] width);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed >> (4'd8 - width);
  endfunction

  function automatic logic [8:0] region_base(input logic [3:0] level);
    return 9'd128 - (9'd1 << (level - 4'd2));
  endfunction

  // PASS STATE
  logic             active;
  logic             pass_done;
  logic [8:0]       beat_count;
  logic [8:0]       beats_total;
  logic [3:0][3:0]  chain_level;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chain_level[k] = pass_level - 4'(1 + k);
    end
    if (pass_src == SRC_LEAF) begin
      beats_total = 9'd1 << (pass_level - 4'd2);
    end else begin
      beats_total = 9'd1 << (pass_level - 4'd3);
    end
  end

  // FRAME BUFFER CAPTURE
  logic [31:0]      fb_low;
  logic [31:0]      fb_high;
  logic             fb_beat;
  logic             fb_beat_tag;
  logic             fb_low_clk;
  logic             fb_high_clk;

  rmdec_clock_gate u_fb_low_gate (
    .clk         (clk),
    .enable      (fb_data_valid & ~fb_data_high),
    .test_enable (scan_en),
    .gclk        (fb_low_clk)
  );

  rmdec_clock_gate u_fb_high_gate (
    .clk         (clk),
    .enable      (fb_data_valid & fb_data_high),
    .test_enable (scan_en),
    .gclk        (fb_high_clk)
  );

  always_ff @(posedge fb_low_clk) begin
    fb_low <= clamp_channel(fb_rd_data);
  end

  always_ff @(posedge fb_high_clk) begin
    fb_high <= clamp_channel(fb_rd_data);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_beat <= 1'b0;
      fb_beat_tag <= 1'b0;
    end else begin
      fb_beat <= fb_data_valid && fb_data_high && pass_src == SRC_PAIR;
      fb_beat_tag <= fb_data_tag;
    end
  end

  // V BIT QUEUE
  logic [FIFO_DEPTH-1:0][31:0] fifo;
  logic [2:0]       fifo_head;
  logic [2:0]       fifo_tail;
  logic [3:0]       fifo_count;
  logic             fifo_push;
  logic             fifo_pop;
  logic [31:0]      nibbles;

  assign vbit_ready = fifo_count != 4'(FIFO_DEPTH);
  assign fifo_push = vbit_valid & vbit_ready;
  assign nib_available = fifo_count != 4'd0;
  assign nibbles = fifo[fifo_head];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic        entry_clk;
    logic [31:0] entry;

    rmdec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_tail == 3'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= vbit_data;
    end

    assign fifo[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  // SOURCE BEAT
  // A merge beat that lands before its nibble is dropped, and so is every
  // beat still in flight under the old tag, until the reads come again.
  logic             landed;
  logic             landed_tag;
  logic             generation;
  logic             beat_valid;
  logic [7:0][63:0] beat_word;

  always_comb begin
    landed = (pass_src == SRC_BANK) ? rd_valid : fb_beat;
    landed_tag = (pass_src == SRC_BANK) ? rd_data_tag : fb_beat_tag;
    replay = landed && landed_tag == generation && pass_merge && !nib_available;
    beat_valid = landed && landed_tag == generation && !replay;
    replay_beat = beat_count;
    for (int p = 0; p < 8; p++) begin
      beat_word[p] = (pass_src == SRC_BANK) ? rd_data[p] : {fb_high, fb_low};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 1'b0;
    end else if (replay) begin
      generation <= ~generation;
    end
  end

  assign fifo_pop = beat_valid & pass_merge;

  // LEVEL GROUPS
  // Level 0 is the pass's own output, levels 1 to 3 the fused splits.
  logic [3:0]            group_valid;
  logic [3:0][7:0][31:0] group_data;
  logic [3:0][7:0]       group_count;
  logic [3:0]            even_load;
  logic [3:0]            hold_load;
  logic [3:0][7:0][63:0] hold;

  // OWN OUTPUT LANES
  always_comb begin
    group_valid[0] = beat_valid && pass_src != SRC_LEAF;
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (pass_merge) begin
          group_data[0][p][8*q +: 8] = merge_llr(beat_word[p][8*q +: 8], beat_word[p][32 + 8*q +: 8], nibbles[4*p + q]);
        end else begin
          group_data[0][p][8*q +: 8] = split_llr(beat_word[p][8*q +: 8], beat_word[p][32 + 8*q +: 8]);
        end
      end
    end
  end

  // FIRST FUSED SPLIT
  // Two lanes a path take elements 0 and 1, then 2 and 3, of the pair held
  // in the level 0 word.
  logic             fused1_run;
  logic             fused1_half;
  logic [7:0][15:0] fused1_lanes;
  logic [7:0][15:0] fused1_part;
  logic             fused1_part_clk;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 2; j++) begin
        fused1_lanes[p][8*j +: 8] = split_llr(hold[0][p][16*fused1_half + 8*j +: 8], hold[0][p][32 + 16*fused1_half + 8*j +: 8]);
      end
      group_data[1][p] = {fused1_lanes[p], fused1_part[p]};
    end
    group_valid[1] = fused1_run & fused1_half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fused1_run <= 1'b0;
      fused1_half <= 1'b0;
    end else if (pass_start) begin
      fused1_run <= 1'b0;
      fused1_half <= 1'b0;
    end else if (hold_load[0]) begin
      fused1_run <= 1'b1;
      fused1_half <= 1'b0;
    end else if (fused1_run) begin
      fused1_run <= ~fused1_half;
      fused1_half <= ~fused1_half;
    end
  end

  rmdec_clock_gate u_fused1_gate (
    .clk         (clk),
    .enable      (fused1_run & ~fused1_half),
    .test_enable (scan_en),
    .gclk        (fused1_part_clk)
  );

  always_ff @(posedge fused1_part_clk) begin
    fused1_part <= fused1_lanes;
  end

  // SECOND AND THIRD FUSED SPLITS
  // One lane a path takes elements 0 to 3 in turn.
  logic [3:2] serial_run;

  for (genvar k = 2; k < 4; k++) begin : g_serial
    logic             run;
    logic [1:0]       element;
    logic [7:0][7:0]  lane;
    logic [7:0][23:0] part;
    logic             part_clk;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        lane[p] = split_llr(hold[k-1][p][8*element +: 8], hold[k-1][p][32 + 8*element +: 8]);
        group_data[k][p] = {lane[p], part[p]};
      end
    end

    assign group_valid[k] = run && element == 2'd3;
    assign serial_run[k] = run;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run <= 1'b0;
        element <= 2'd0;
      end else if (pass_start) begin
        run <= 1'b0;
        element <= 2'd0;
      end else if (hold_load[k-1]) begin
        run <= 1'b1;
        element <= 2'd0;
      end else if (run) begin
        run <= element != 2'd3;
        element <= element + 2'd1;
      end
    end

    rmdec_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (run && element != 2'd3),
      .test_enable (scan_en),
      .gclk        (part_clk)
    );

    // Each slot is written under a constant index. A part-select write at a
    // variable offset becomes a shift by a negative amount in synthesis, and
    // the simulator misreads that form in the synthesized netlist.
    always_ff @(posedge part_clk) begin
      for (int p = 0; p < 8; p++) begin
        for (int e = 0; e < 3; e++) begin
          if (element == 2'(e)) begin
            part[p][8*e +: 8] <= lane[p];
          end
        end
      end
    end
  end

  // WORD ASSEMBLY
  // The even group of a word waits in its own register, so the held word
  // stays whole until both its write and the next level's lanes are done.
  for (genvar k = 0; k < 4; k++) begin : g_assembly
    logic             even_clk;
    logic             hold_clk;
    logic [7:0][31:0] even_word;
    logic [7:0][63:0] hold_word;

    assign even_load[k] = group_valid[k] & pass_store[k] & ~group_count[k][0];
    assign hold_load[k] = group_valid[k] & pass_store[k] & group_count[k][0];

    rmdec_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_load[k]),
      .test_enable (scan_en),
      .gclk        (even_clk)
    );

    rmdec_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[k]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge even_clk) begin
      even_word <= group_data[k];
    end

    always_ff @(posedge hold_clk) begin
      for (int p = 0; p < 8; p++) begin
        hold_word[p] <= {group_data[k][p], even_word[p]};
      end
    end

    assign hold[k] = hold_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_count[k] <= 8'd0;
      end else if (pass_start) begin
        group_count[k] <= 8'd0;
      end else if (group_valid[k]) begin
        group_count[k] <= group_count[k] + 8'd1;
      end
    end
  end

  // WRITE ARBITRATION
  // Level 0 always wins. Its word is then written in the cycle after it is
  // held, before the next one can arrive, and the slower levels have slack.
  logic [3:0]      pending;
  logic [3:0]      avail;
  logic [3:0]      grant;
  logic [1:0]      grant_index;
  logic [1:0]      write_sel;
  logic [3:0][6:0] word_count;

  always_comb begin
    avail = pending | hold_load;
    grant = 4'd0;
    grant_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (avail[k]) begin
        grant = 4'd1 << k;
        grant_index = 2'(k);
      end
    end
    wr_req = |avail;
    wr_addr = region_base(chain_level[grant_index]) + 9'(bit_reverse(8'(word_count[grant_index]), chain_level[grant_index] - 4'd3));
    for (int p = 0; p < 8; p++) begin
      wr_data[p] = hold[write_sel][p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      write_sel <= 2'd0;
      for (int k = 0; k < 4; k++) begin
        word_count[k] <= 7'd0;
      end
    end else if (pass_start) begin
      pending <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        word_count[k] <= 7'd0;
      end
    end else begin
      pending <= avail & ~grant;
      if (wr_req) begin
        write_sel <= grant_index;
        word_count[grant_index] <= word_count[grant_index] + 7'd1;
      end
    end
  end

  // LEAF STREAM
  logic             stream_valid;
  logic [7:0]       stream_group;
  logic [7:0]       stream_count;
  logic [7:0]       stream_total;
  logic [7:0][31:0] stream_data;
  logic             stream_clk;

  always_comb begin
    stream_total = 8'((9'd1 << (leaf_k - 4'd2)) - 9'd1);
    if (pass_src == SRC_LEAF) begin
      stream_valid = pass_leaf & fb_data_valid & active;
      stream_group = stream_count;
      for (int p = 0; p < 8; p++) begin
        stream_data[p] = clamp_channel(fb_rd_data);
      end
    end else begin
      stream_valid = pass_leaf & group_valid[pass_leaf_pos];
      stream_group = bit_reverse(group_count[pass_leaf_pos], leaf_k - 4'd2);
      stream_data = group_data[pass_leaf_pos];
    end
  end

  rmdec_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_valid),
    .test_enable (scan_en),
    .gclk        (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    leaf_in_llr <= stream_data;
    leaf_in_group <= stream_group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_start <= 1'b0;
      leaf_kind <= 2'd0;
      leaf_k <= 4'd0;
      leaf_in_valid <= 1'b0;
      leaf_in_last <= 1'b0;
      stream_count <= 8'd0;
    end else begin
      leaf_start <= pass_start & pass_leaf;
      if (pass_start && pass_leaf) begin
        leaf_kind <= pass_leaf_kind;
        leaf_k <= pass_leaf_k;
      end
      leaf_in_valid <= stream_valid;
      leaf_in_last <= stream_valid && stream_count == stream_total;
      if (pass_start) begin
        stream_count <= 8'd0;
      end else if (stream_valid) begin
        stream_count <= stream_count + 8'd1;
      end
    end
  end

  // PASS COMPLETION
  logic source_valid;

  assign source_valid = (pass_src == SRC_LEAF) ? fb_data_valid : landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat_count <= 9'd0;
    end else if (pass_start) begin
      active <= 1'b1;
      beat_count <= 9'd0;
    end else begin
      if (pass_done) begin
        active <= 1'b0;
      end
      if ((pass_src == SRC_LEAF) ? fb_data_valid : beat_valid) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  assign lanes_busy = active;

  assign pass_done = active
                   && beat_count == beats_total
                   && !source_valid
                   && !fused1_run
                   && serial_run == 2'b00
                   && pending == 4'd0
                   && hold_load == 4'd0;

endmodule
