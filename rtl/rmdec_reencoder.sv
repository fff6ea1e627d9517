// Partial codeword store in RE0 and RE1 with leaf writes, stored combines and the v-bit stream.
module rmdec_reencoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            re_cmd_valid,
  output logic            re_cmd_ready,
  input  logic [1:0]      re_cmd_op,
  input  logic [3:0]      re_cmd_level,
  input  logic            re_cmd_dest,
  input  logic            re_cmd_vleaf,
  input  logic [1:0]      re_cmd_leaf_kind,
  input  logic [3:0]      re_cmd_leaf_k,

  output logic            vbit_valid,
  output logic [31:0]     vbit_data,
  input  logic            vbit_ready,

  input  logic            prune_done,
  input  logic [7:0][2:0] surv_parent,
  input  logic [7:0][7:0] surv_bits
);

  // ENCODINGS
  localparam logic [1:0] OP_LEAF = 2'd0;
  localparam logic [1:0] OP_COMBINE = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;
  localparam logic [1:0] KIND_REPETITION = 2'd0;
  localparam logic [1:0] KIND_FULL_RATE = 2'd1;

  // REGION LAYOUT
  function automatic logic [4:0] region_base(input logic [3:0] level);
    case (level)
      4'd9: region_base = 5'd0;
      4'd8: region_base = 5'd16;
      4'd7: region_base = 5'd24;
      4'd6: region_base = 5'd28;
      4'd5: region_base = 5'd30;
      default: region_base = 5'd31;
    endcase
  endfunction

  function automatic logic [3:0] region_words_last(input logic [3:0] level);
    case (level)
      4'd9: region_words_last = 4'd15;
      4'd8: region_words_last = 4'd7;
      4'd7: region_words_last = 4'd3;
      4'd6: region_words_last = 4'd1;
      default: region_words_last = 4'd0;
    endcase
  endfunction

  // first nibble of a region that shares word 31
  function automatic logic [2:0] region_nibble(input logic [3:0] level);
    case (level)
      4'd3: region_nibble = 3'd4;
      4'd2: region_nibble = 3'd6;
      default: region_nibble = 3'd0;
    endcase
  endfunction

  function automatic logic [31:0] region_mask(input logic [3:0] level);
    case (level)
      4'd4: region_mask = 32'h0000_ffff;
      4'd3: region_mask = 32'h00ff_0000;
      4'd2: region_mask = 32'h0f00_0000;
      default: region_mask = 32'hffff_ffff;
    endcase
  endfunction

  // codeword nibbles in stream order
  function automatic logic [3:0] nibble(input logic [31:0] word, input logic [2:0] index);
    nibble = word[4 * index +: 4];
  endfunction

  function automatic logic [31:0] combine_word(input logic [31:0] v, input logic [31:0] u, input logic half);
    for (int n = 0; n < 8; n++) begin
      if (n % 2 == 0) begin
        combine_word[4 * n +: 4] = nibble(v, {half, 2'(n / 2)}) ^ nibble(u, {half, 2'(n / 2)});
      end else begin
        combine_word[4 * n +: 4] = nibble(u, {half, 2'(n / 2)});
      end
    end
  endfunction

  // Nibble c holds group bitrev(c), so the high bits of j are reversed
  // once and then meet the nibble index directly.
  function automatic logic [31:0] leaf_word(input logic [1:0] kind, input logic [3:0] k, input logic [7:0] bits);
    logic [2:0] high;
    case (k)
      4'd5: high = {bits[3], bits[4], bits[5]};
      4'd4: high = {1'b0, bits[3], bits[4]};
      4'd3: high = {2'b00, bits[3]};
      default: high = 3'd0;
    endcase
    for (int c = 0; c < 8; c++) begin
      for (int q = 0; q < 4; q++) begin
        leaf_word[4 * c + q] = bits[0] ^ (^(2'(q) & bits[2:1])) ^ (^(3'(c) & high));
      end
    end
    if (kind == KIND_REPETITION) begin
      leaf_word = {32{bits[0]}};
    end
    if (kind == KIND_FULL_RATE) begin
      leaf_word = {24'd0, bits};
    end
  endfunction

  function automatic logic [3:0] first_set(input logic [15:0] mask);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  // COMMAND DECODE
  // A merge over a leaf streams the leaf codeword straight from surv_bits,
  // which holds until the next prune, so it only needs the stream and can
  // run beside a leaf write or combine. Other commands need the memories.
  logic        busy;
  logic        accept;
  logic        accept_memory;
  logic        cmd_leaf;
  logic        cmd_combine;
  logic        cmd_merge;
  logic        cmd_direct;
  logic        cmd_pairs;
  logic [3:0]  cmd_in_level;
  logic [3:0]  cmd_out_level;
  logic        cmd_set_own;
  logic [2:0]  cmd_set_column;
  logic [3:0]  cmd_steps_last;
  logic        direct_active;
  logic        memory_stream;
  logic        cmd_forward_u;
  logic        cmd_leaf_forward;
  logic        cmd_fold;

  assign cmd_leaf = re_cmd_op == OP_LEAF;
  assign cmd_combine = re_cmd_op == OP_COMBINE;
  assign cmd_merge = re_cmd_op == OP_MERGE;
  assign cmd_direct = cmd_merge && re_cmd_vleaf;
  assign cmd_pairs = cmd_combine || (cmd_merge && !re_cmd_vleaf);
  assign cmd_in_level = cmd_merge ? re_cmd_level - 4'd2 : re_cmd_level - 4'd1;
  assign cmd_out_level = cmd_merge ? re_cmd_level - 4'd1 : re_cmd_level;
  assign cmd_set_own = (cmd_leaf && !re_cmd_dest) || (cmd_merge && !re_cmd_vleaf);
  assign cmd_set_column = cmd_out_level[2:0] - 3'd2;
  assign cmd_steps_last = region_words_last(cmd_leaf ? re_cmd_level : cmd_in_level);

  // U-REGIONS UP TO LEVEL 5
  // A u-region is read only by the next command, with no prune between, so
  // one of up to 32 bits stays in hold_u instead of the memories. A u-leaf
  // write loads it, a combine folds into it, and the next command reads it.
  assign cmd_forward_u = cmd_pairs && cmd_in_level <= 4'd5;
  assign cmd_leaf_forward = cmd_leaf && re_cmd_dest && re_cmd_level <= 4'd5;
  assign cmd_fold = cmd_combine && re_cmd_level <= 4'd5;

  always_comb begin
    if (cmd_direct) begin
      re_cmd_ready = !memory_stream && !direct_active;
    end else if (cmd_merge) begin
      re_cmd_ready = !busy && !direct_active;
    end else begin
      re_cmd_ready = !busy;
    end
  end

  assign accept = re_cmd_valid && re_cmd_ready;
  assign accept_memory = accept && !cmd_direct;

  // CODEWORD POINTER TABLE
  logic [7:0][7:0][2:0] ptrc;
  logic [7:0][7:0][2:0] ptrc_next;
  logic                 table_enable;
  logic                 table_clk;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 8; j++) begin
        ptrc_next[p][j] = ptrc[p][j];
        if (prune_done) begin
          ptrc_next[p][j] = ptrc[surv_parent[p]][j];
        end
        if (accept && cmd_set_own && cmd_set_column == 3'(j)) begin
          ptrc_next[p][j] = 3'(p);
        end
      end
    end
  end

  assign table_enable = prune_done || (accept && cmd_set_own);

  rmdec_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        for (int j = 0; j < 8; j++) begin
          ptrc[p][j] <= 3'(p);
        end
      end
    end else begin
      ptrc <= ptrc_next;
    end
  end

  // COMMAND REGISTERS
  logic            command_clk;
  logic            reads;
  logic            reads_u;
  logic            stream_on;
  logic            leaf_write;
  logic            writes;
  logic            forward_u;
  logic            fold;
  logic            out_set;
  logic [1:0]      leaf_kind;
  logic [3:0]      leaf_k;
  logic [3:0]      in_level;
  logic [3:0]      out_level;
  logic [3:0]      steps_last;

  rmdec_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (accept_memory),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    reads <= cmd_pairs;
    reads_u <= cmd_pairs;
    stream_on <= cmd_merge;
    leaf_write <= cmd_leaf;
    writes <= (cmd_leaf && !cmd_leaf_forward) || (cmd_pairs && !cmd_fold);
    forward_u <= cmd_forward_u;
    fold <= cmd_fold;
    out_set <= cmd_combine || (cmd_leaf && re_cmd_dest);
    leaf_kind <= re_cmd_leaf_kind;
    leaf_k <= re_cmd_leaf_k;
    in_level <= cmd_in_level;
    out_level <= cmd_out_level;
    steps_last <= cmd_steps_last;
  end

  // READ SLOTS
  // The source column is taken from the table in the cycle after
  // acceptance, once a prune in the acceptance cycle has been copied.
  // Later prunes cannot move a running command. The u reads are already
  // pending in that cycle.
  logic            starting;
  logic            start_clk;
  logic [2:0]      read_column;
  logic [7:0][2:0] start_read_slot;
  logic [7:0]      start_slot_used;
  logic [7:0][2:0] read_slot;
  logic [7:0]      slot_used;

  assign read_column = in_level[2:0] - 3'd2;

  always_comb begin
    start_slot_used = 8'd0;
    for (int p = 0; p < 8; p++) begin
      start_read_slot[p] = ptrc[p][read_column];
      start_slot_used[start_read_slot[p]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= accept_memory;
    end
  end

  rmdec_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (starting && reads),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    read_slot <= start_read_slot;
    slot_used <= start_slot_used;
  end

  // STEP CONTROL
  // A step is one source word per path. Its reads land in the next
  // buffers, the transfer moves them to the hold buffers, and the
  // hold buffers feed the writes and the stream while the reads of the
  // following step proceed.
  logic [1:0][15:0] pending;
  logic [1:0][15:0] pick_onehot;
  logic [1:0][3:0]  pick_index;
  logic [1:0]       pick_valid;
  logic [1:0]       pick_read;
  logic [1:0][2:0]  read_valid;
  logic [1:0][2:0][2:0] read_tag;
  logic [4:0]       fetch_step;
  logic [3:0]       hold_step;
  logic [4:0]       stream_left;
  logic [3:0]       stream_index;
  logic [4:0]       stream_length;
  logic             stream_take;
  logic             two_words;
  logic [7:0]       write_mask;
  logic             more_steps;
  logic             more_reads;
  logic             reads_quiet;
  logic             pending_clear;
  logic             stream_free;
  logic             transfer;
  logic             finish;

  for (genvar m = 0; m < 2; m++) begin : g_pick
    assign pick_valid[m] = |pending[m];
    assign pick_index[m] = first_set(pending[m]);
    assign pick_onehot[m] = pending[m] & (~pending[m] + 16'd1);
    assign pick_read[m] = pick_valid[m] && !pick_index[m][3];
  end

  assign two_words = reads_u && in_level >= 4'd5;
  assign write_mask = !writes ? 8'h00 : two_words ? 8'hff : 8'h55;

  always_comb begin
    case (in_level)
      4'd2: stream_length = 5'd2;
      4'd3: stream_length = 5'd4;
      4'd4: stream_length = 5'd8;
      default: stream_length = 5'd16;
    endcase
  end

  assign more_steps = fetch_step <= {1'b0, steps_last};
  assign more_reads = fetch_step < {1'b0, steps_last};
  assign reads_quiet = pick_read == 2'b00 && read_valid == 6'd0;
  assign pending_clear = (pending[0] & ~pick_onehot[0]) == 16'd0 && (pending[1] & ~pick_onehot[1]) == 16'd0;
  assign memory_stream = busy && stream_on;
  assign stream_take = (stream_left != 5'd0 || direct_active) && (!vbit_valid || vbit_ready);
  assign stream_free = stream_left == 5'd0 || (stream_left == 5'd1 && stream_take);
  assign transfer = busy && !(starting && reads) && more_steps && reads_quiet && pending_clear && stream_free;
  assign finish = busy && !more_steps && pending_clear && stream_left == 5'd0 && (!vbit_valid || vbit_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fetch_step <= 5'd0;
      hold_step <= 4'd0;
      stream_left <= 5'd0;
      stream_index <= 4'd0;
      pending <= '0;
    end else begin
      if (accept_memory) begin
        busy <= 1'b1;
      end
      if (finish) begin
        busy <= 1'b0;
      end

      if (stream_take && !direct_active) begin
        stream_left <= stream_left - 5'd1;
        stream_index <= stream_index + 4'd1;
      end

      pending[0] <= pending[0] & ~pick_onehot[0];
      pending[1] <= pending[1] & ~pick_onehot[1];

      // leaf writes have no reads and start with their first write step
      if (accept_memory) begin
        fetch_step <= cmd_leaf ? 5'd1 : 5'd0;
        hold_step <= 4'd0;
        pending[0] <= {cmd_leaf && !cmd_leaf_forward ? 8'h55 : 8'h00, {4{cmd_pairs && !cmd_forward_u}}, 4'h0};
        pending[1] <= {cmd_leaf && !cmd_leaf_forward ? 8'h55 : 8'h00, {4{cmd_pairs && !cmd_forward_u}}, 4'h0};
      end

      if (starting && reads) begin
        pending[0][3:0] <= start_slot_used[3:0];
        pending[1][3:0] <= start_slot_used[7:4];
      end

      if (transfer) begin
        fetch_step <= fetch_step + 5'd1;
        hold_step <= fetch_step[3:0];
        stream_left <= stream_on ? stream_length : 5'd0;
        stream_index <= 4'd0;
        pending[0] <= {write_mask, more_reads && reads ? {{4{reads_u && !forward_u}}, slot_used[3:0]} : 8'h00};
        pending[1] <= {write_mask, more_reads && reads ? {{4{reads_u && !forward_u}}, slot_used[7:4]} : 8'h00};
      end
    end
  end

  // MEMORY REQUESTS
  logic [4:0]       in_base;
  logic [4:0]       out_base;
  logic [2:0]       in_nibble;
  logic [2:0]       out_nibble;
  logic [31:0]      out_mask;
  logic [1:0]       request_clk;
  logic [1:0]       mem_en;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][31:0] mem_din;
  logic [1:0][31:0] mem_dout;
  logic [1:0][31:0] mem_aligned;
  logic [1:0][31:0] write_natural;
  logic [7:0][31:0] hold_v;
  logic [7:0][31:0] hold_u;

  assign in_base = region_base(in_level);
  assign out_base = region_base(out_level);
  assign in_nibble = region_nibble(in_level);
  assign out_nibble = region_nibble(out_level);
  assign out_mask = region_mask(out_level);

  for (genvar m = 0; m < 2; m++) begin : g_request
    logic [1:0]  write_slot;
    logic [2:0]  write_path;
    logic        write_half;
    logic [4:0]  write_word;
    logic [4:0]  read_word;
    logic [7:0]  addr_next;

    assign write_slot = pick_index[m][2:1];
    assign write_half = pick_index[m][0];
    assign write_path = {1'(m), write_slot};
    assign write_word = out_base + (two_words ? {hold_step, write_half} : {1'b0, hold_step});
    assign read_word = in_base + {1'b0, fetch_step[3:0]};
    assign write_natural[m] = leaf_write ? leaf_word(leaf_kind, leaf_k, surv_bits[write_path]) : combine_word(hold_v[write_path], hold_u[write_path], write_half);
    assign addr_next = pick_index[m][3] ? {write_slot, out_set, write_word} : {pick_index[m][1:0], pick_index[m][2], read_word};

    rmdec_clock_gate u_gate_request (
      .clk         (clk),
      .enable      (pick_valid[m]),
      .test_enable (scan_en),
      .gclk        (request_clk[m])
    );

    always_ff @(posedge request_clk[m]) begin
      mem_we[m] <= pick_index[m][3];
      mem_addr[m] <= addr_next;
      mem_din[m] <= write_natural[m] << {out_nibble, 2'b00};
    end

    // The tag travels with a read for the request, macro and output
    // flop cycles, and the data lands from the output flop.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_en[m] <= 1'b0;
        read_valid[m] <= 3'd0;
        read_tag[m] <= '0;
      end else begin
        mem_en[m] <= pick_valid[m];
        read_valid[m] <= {read_valid[m][1:0], pick_read[m]};
        read_tag[m] <= {read_tag[m][1:0], pick_index[m][2:0]};
      end
    end

    assign mem_aligned[m] = mem_dout[m] >> {in_nibble, 2'b00};
  end

  // MEMORIES
  rmdec_sram_256x32 u_re0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (mem_en[0]),
    .we      (mem_we[0]),
    .addr    (mem_addr[0]),
    .din     (mem_din[0]),
    .bm      (out_mask),
    .dout    (mem_dout[0])
  );

  rmdec_sram_256x32 u_re1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (mem_en[1]),
    .we      (mem_we[1]),
    .addr    (mem_addr[1]),
    .din     (mem_din[1]),
    .bm      (out_mask),
    .dout    (mem_dout[1])
  );

  // NEXT BUFFERS
  // A v word read once from a slot is taken by every path that points to it.
  logic [1:0] land_v;
  logic [1:0] land_u;
  logic [7:0][31:0] next_v;
  logic [7:0][31:0] next_u;

  for (genvar m = 0; m < 2; m++) begin : g_land
    assign land_v[m] = read_valid[m][2] && !read_tag[m][2][2];
    assign land_u[m] = read_valid[m][2] && read_tag[m][2][2];
  end

  for (genvar p = 0; p < 8; p++) begin : g_next
    logic        load_v;
    logic        load_u;
    logic        next_v_clk;
    logic        next_u_clk;
    logic [31:0] word_v;
    logic [31:0] word_u;

    assign load_v = (land_v[0] && read_slot[p] == {1'b0, read_tag[0][2][1:0]}) || (land_v[1] && read_slot[p] == {1'b1, read_tag[1][2][1:0]});
    assign load_u = land_u[p / 4] && read_tag[p / 4][2][1:0] == 2'(p % 4);

    rmdec_clock_gate u_gate_next_v (
      .clk         (clk),
      .enable      (load_v),
      .test_enable (scan_en),
      .gclk        (next_v_clk)
    );

    rmdec_clock_gate u_gate_next_u (
      .clk         (clk),
      .enable      (load_u),
      .test_enable (scan_en),
      .gclk        (next_u_clk)
    );

    always_ff @(posedge next_v_clk) begin
      word_v <= mem_aligned[read_slot[p][2]];
    end

    always_ff @(posedge next_u_clk) begin
      word_u <= mem_aligned[p / 4];
    end

    assign next_v[p] = word_v;
    assign next_u[p] = word_u;
  end

  // HOLD BUFFERS
  logic hold_load;
  logic hold_u_load;
  logic hold_v_clk;
  logic hold_u_clk;

  assign hold_load = transfer && reads;
  assign hold_u_load = (hold_load && !forward_u) || (accept_memory && cmd_leaf_forward) || (finish && fold);

  rmdec_clock_gate u_gate_hold_v (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_v_clk)
  );

  rmdec_clock_gate u_gate_hold_u (
    .clk         (clk),
    .enable      (hold_u_load),
    .test_enable (scan_en),
    .gclk        (hold_u_clk)
  );

  always_ff @(posedge hold_v_clk) begin
    hold_v <= next_v;
  end

  // The fold of a combine comes with its finish, one cycle after hold_v is loaded.
  always_ff @(posedge hold_u_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (busy && fold) begin
        hold_u[p] <= combine_word(hold_v[p], hold_u[p], 1'b0);
      end else if (!busy) begin
        hold_u[p] <= leaf_word(re_cmd_leaf_kind, re_cmd_leaf_k, surv_bits[p]);
      end else begin
        hold_u[p] <= next_u[p];
      end
    end
  end

  // DIRECT STREAM OVER A LEAF
  logic [7:0] direct_left;  // up to 128 nibbles of a level 9 leaf
  logic [2:0] direct_index;
  logic [1:0] direct_kind;
  logic [3:0] direct_k;

  assign direct_active = direct_left != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_left <= 8'd0;
      direct_index <= 3'd0;
      direct_kind <= 2'd0;
      direct_k <= 4'd0;
    end else if (accept && cmd_direct) begin
      direct_left <= 8'd1 << (re_cmd_leaf_k - 4'd2);
      direct_index <= 3'd0;
      direct_kind <= re_cmd_leaf_kind;
      direct_k <= re_cmd_leaf_k;
    end else if (direct_active && stream_take) begin
      direct_left <= direct_left - 8'd1;
      direct_index <= direct_index + 3'd1;
    end
  end

  // V-BIT STREAM
  logic [31:0] stream_word;
  logic        stream_clk;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (direct_active) begin
        stream_word[4 * p +: 4] = nibble(leaf_word(direct_kind, direct_k, surv_bits[p]), direct_index);
      end else if (stream_index[0]) begin
        stream_word[4 * p +: 4] = nibble(hold_u[p], stream_index[3:1]);
      end else begin
        stream_word[4 * p +: 4] = nibble(hold_v[p], stream_index[3:1]) ^ nibble(hold_u[p], stream_index[3:1]);
      end
    end
  end

  rmdec_clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (stream_take),
    .test_enable (scan_en),
    .gclk        (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    vbit_data <= stream_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vbit_valid <= 1'b0;
    end else if (stream_take) begin
      vbit_valid <= 1'b1;
    end else if (vbit_ready) begin
      vbit_valid <= 1'b0;
    end
  end

endmodule
