// Tree walk, pass issue, leaf pruning and re-encoder commands of the core.
module rmdec_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            frame_valid,
  input  logic [1:0]      frame_r,
  input  logic [3:0]      frame_m,
  output logic            frame_release,
  output logic            fb_rd_en,
  output logic [7:0]      fb_rd_addr,

  output logic            pass_start,
  output logic [1:0]      pass_src,
  output logic            pass_merge,
  output logic [3:0]      pass_level,
  output logic [3:0]      pass_store,
  output logic            pass_leaf,
  output logic [1:0]      pass_leaf_pos,
  output logic [1:0]      pass_leaf_kind,
  output logic [3:0]      pass_leaf_k,
  input  logic            lanes_busy,

  output logic            rd_req,
  output logic [8:0]      rd_addr,
  output logic            rd_tag,
  input  logic            wr_req,
  input  logic            nib_available,
  input  logic            replay,
  input  logic [8:0]      replay_beat,
  output logic            fb_data_valid,
  output logic            fb_data_high,
  output logic            fb_data_tag,

  input  logic            cands_done,
  output logic            prune_go,
  output logic            prune_first,
  output logic            prune_last,
  input  logic            prune_done,
  output logic [3:0]      leaf_nbits,

  output logic [7:0]      msg_k,
  input  logic            msg_store_free,

  output logic            re_cmd_valid,
  input  logic            re_cmd_ready,
  output logic [1:0]      re_cmd_op,
  output logic [3:0]      re_cmd_level,
  output logic            re_cmd_dest,
  output logic            re_cmd_vleaf,
  output logic [1:0]      re_cmd_leaf_kind,
  output logic [3:0]      re_cmd_leaf_k,

  output logic            busy
);

  localparam logic [1:0] SRC_BANK = 2'd0;
  localparam logic [1:0] SRC_PAIR = 2'd1;
  localparam logic [1:0] SRC_LEAF = 2'd2;

  localparam logic [1:0] OP_LEAF = 2'd0;
  localparam logic [1:0] OP_COMBINE = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;

  typedef enum logic [3:0] {
    S_IDLE,
    S_ENTER,
    S_LEAF_WAIT,
    S_PRUNE_WAIT,
    S_LEAF_CMD,
    S_UP,
    S_MERGE,
    S_FINISH
  } state_t;

  // CODE TREE
  function automatic logic node_is_leaf(input logic [2:0] r, input logic [3:0] level);
    return r == 3'd0 || {1'b0, r} == level || (r == 3'd1 && level <= 4'd5);
  endfunction

  function automatic logic [1:0] node_kind(input logic [2:0] r, input logic [3:0] level);
    if (r == 3'd0) begin
      return 2'd0;
    end else if ({1'b0, r} == level) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [3:0] node_message_bits(input logic [2:0] r, input logic [3:0] level);
    if (r == 3'd0) begin
      return 4'd1;
    end else if ({1'b0, r} == level) begin
      return 4'd1 << (level[1:0]);
    end
    return level + 4'd1;
  endfunction

  function automatic logic [7:0] message_length(input logic [1:0] r, input logic [3:0] m);
    logic [7:0] length;
    length = 8'd1;
    if (r >= 2'd1) begin
      length = 8'd1 + 8'(m);
    end
    if (r >= 2'd2) begin
      case (m)
        4'd6:    length = 8'd22;
        4'd7:    length = 8'd29;
        4'd8:    length = 8'd37;
        4'd9:    length = 8'd46;
        default: length = 8'd56;
      endcase
    end
    if (r == 2'd3) begin
      case (m)
        4'd6:    length = 8'd42;
        4'd7:    length = 8'd64;
        4'd8:    length = 8'd93;
        4'd9:    length = 8'd130;
        default: length = 8'd176;
      endcase
    end
    return length;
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

  // WALK STATE
  state_t      state;
  logic [1:0]  code_r;
  logic [3:0]  code_m;
  logic [3:0]  level;
  logic [2:0]  r;
  logic [15:0] dir;                           // 0: walking the v-child; every 4-bit level indexes it
  logic [15:0] v_fused;                       // v-child input was made by fusion
  logic        first_leaf;
  logic        cands_seen;
  logic        root;
  logic        node_leaf;
  logic        as_u_child;
  logic        codeword_needed;

  always_comb begin
    root = level == code_m;
    node_leaf = node_is_leaf(r, level);
    as_u_child = !root && dir[level + 4'd1];
    codeword_needed = r != {1'b0, code_r};
  end

  // PASS CHAIN
  // The pass writes the child and follows v-children for up to three fused
  // levels. The chain ends at a leaf, whose input is streamed, not stored.
  logic [2:0]  chain_r;
  logic [3:0]  chain_level;
  logic [3:0]  chain_store;
  logic        chain_leaf;
  logic [1:0]  chain_leaf_pos;
  logic [1:0]  chain_leaf_kind;
  logic [3:0]  chain_leaf_k;
  logic        merge_next;

  always_comb begin
    logic done;
    logic [2:0] link_r;
    logic [3:0] link_level;
    merge_next = state == S_MERGE;
    chain_r = merge_next ? r : r - 3'd1;
    chain_level = level - 4'd1;
    chain_store = 4'd0;
    chain_leaf = 1'b0;
    chain_leaf_pos = 2'd0;
    chain_leaf_kind = 2'd0;
    chain_leaf_k = 4'd0;
    done = 1'b0;
    for (int i = 0; i < 4; i++) begin
      link_r = chain_r - 3'(i);
      link_level = chain_level - 4'(i);
      if (!done) begin
        if (node_is_leaf(link_r, link_level)) begin
          chain_leaf = 1'b1;
          chain_leaf_pos = 2'(i);
          chain_leaf_kind = node_kind(link_r, link_level);
          chain_leaf_k = link_level;
          done = 1'b1;
        end else begin
          chain_store[i] = 1'b1;
        end
      end
    end
  end

  // READ ENGINE
  // The engine runs a pass's reads on its own while the walk goes on. Merge
  // reads start once the re-encoder has taken the stream command, ahead of
  // the v bits. A beat that lands before its nibble is dropped by the lanes,
  // and the reads are issued again from that beat under a new tag.
  logic [8:0]  read_count;
  logic [8:0]  reads_total;
  logic        read_want;
  logic        read_issue;
  logic        stream_granted;
  logic        nibble_wait;
  logic [7:0]  pair_word;
  logic        fb_issue;

  always_comb begin
    read_want = read_count != reads_total;
    if (pass_merge) begin
      read_want = read_want && stream_granted && (!nibble_wait || nib_available);
    end
    rd_req = read_want && pass_src == SRC_BANK && !wr_req;
    fb_issue = read_want && pass_src != SRC_BANK;
    read_issue = rd_req || fb_issue;
    rd_addr = region_base(pass_level) + 9'(bit_reverse(read_count[7:0], pass_level - 4'd3));
    pair_word = bit_reverse(read_count[8:1], pass_level - 4'd3);
    if (read_count[0]) begin
      pair_word = pair_word + (8'd1 << (pass_level - 4'd3));
    end
  end

  // Frame buffer requests leave from flops, and the data valid is delayed
  // to meet the buffer's two-cycle read.
  logic       fb_rd_high;
  logic       fb_rd_tag;
  logic [1:0] fb_valid_pipe;
  logic [1:0] fb_high_pipe;
  logic [1:0] fb_tag_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_en <= 1'b0;
      fb_rd_high <= 1'b0;
      fb_rd_tag <= 1'b0;
      fb_rd_addr <= 8'd0;
      fb_valid_pipe <= 2'd0;
      fb_high_pipe <= 2'd0;
      fb_tag_pipe <= 2'd0;
    end else begin
      fb_rd_en <= fb_issue;
      fb_rd_high <= fb_issue && pass_src == SRC_PAIR && read_count[0];
      fb_rd_tag <= rd_tag;
      if (fb_issue) begin
        fb_rd_addr <= (pass_src == SRC_PAIR) ? pair_word : read_count[7:0];
      end
      fb_valid_pipe <= {fb_valid_pipe[0], fb_rd_en};
      fb_high_pipe <= {fb_high_pipe[0], fb_rd_high};
      fb_tag_pipe <= {fb_tag_pipe[0], fb_rd_tag};
    end
  end

  assign fb_data_valid = fb_valid_pipe[1];
  assign fb_data_high = fb_high_pipe[1];
  assign fb_data_tag = fb_tag_pipe[1];

  // RE-ENCODER COMMAND SLOT
  logic       slot_free;
  logic       post_leaf;
  logic       post_v_leaf;
  logic       post_leaf_merge;
  logic       post_combine;
  logic       post_merge;
  logic       leaf_write_needed;
  logic       parent_u_child;
  logic       parent_combine;

  assign slot_free = !re_cmd_valid || re_cmd_ready;

  // A leaf's codeword is kept unless the leaf ends the last u-chain. The
  // parent of a completed u-child is complete too, and is combined when it
  // is itself a u-child whose codeword is needed.
  always_comb begin
    leaf_write_needed = !root && (!as_u_child || codeword_needed);
    parent_u_child = 1'b0;
    if (level + 4'd1 != code_m && level != 4'd10) begin
      parent_u_child = dir[level + 4'd2];
    end
    parent_combine = parent_u_child && codeword_needed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_cmd_valid <= 1'b0;
      re_cmd_op <= OP_LEAF;
      re_cmd_level <= 4'd0;
      re_cmd_dest <= 1'b0;
      re_cmd_vleaf <= 1'b0;
      re_cmd_leaf_kind <= 2'd0;
      re_cmd_leaf_k <= 4'd0;
    end else begin
      if (re_cmd_valid && re_cmd_ready) begin
        re_cmd_valid <= 1'b0;
      end
      if (post_leaf) begin
        re_cmd_valid <= 1'b1;
        re_cmd_op <= OP_LEAF;
        re_cmd_level <= level;
        re_cmd_dest <= 1'b1;
        re_cmd_vleaf <= 1'b0;
        re_cmd_leaf_kind <= node_kind(r, level);
        re_cmd_leaf_k <= level;
      end
      if (post_v_leaf) begin
        re_cmd_valid <= 1'b1;
        re_cmd_op <= OP_LEAF;
        re_cmd_level <= level - 4'd1;
        re_cmd_dest <= 1'b0;
        re_cmd_vleaf <= 1'b0;
        re_cmd_leaf_kind <= node_kind(r - 3'd1, level - 4'd1);
        re_cmd_leaf_k <= level - 4'd1;
      end
      if (post_leaf_merge) begin
        re_cmd_valid <= 1'b1;
        re_cmd_op <= OP_MERGE;
        re_cmd_level <= level + 4'd1;
        re_cmd_dest <= 1'b0;
        re_cmd_vleaf <= 1'b1;
        re_cmd_leaf_kind <= node_kind(r, level);
        re_cmd_leaf_k <= level;
      end
      if (post_combine) begin
        re_cmd_valid <= 1'b1;
        re_cmd_op <= OP_COMBINE;
        re_cmd_level <= level + 4'd1;
        re_cmd_dest <= 1'b1;
        re_cmd_vleaf <= 1'b0;
        re_cmd_leaf_kind <= 2'd0;
        re_cmd_leaf_k <= 4'd0;
      end
      if (post_merge) begin
        re_cmd_valid <= 1'b1;
        re_cmd_op <= OP_MERGE;
        re_cmd_level <= level;
        re_cmd_dest <= 1'b0;
        re_cmd_vleaf <= node_is_leaf(r - 3'd1, level - 4'd1);
        re_cmd_leaf_kind <= node_kind(r - 3'd1, level - 4'd1);
        re_cmd_leaf_k <= level - 4'd1;
      end
    end
  end

  // WALK
  // A pass is started and the walk goes straight on. The next pass waits
  // until the lanes are idle, which also orders it after the last writes.
  // A v-child leaf posts its parent's merge at the prune and its own leaf
  // write after it, so the stream is not held up by the write.
  logic start_split;
  logic start_merge;
  logic start_root_leaf;
  logic pass_free;
  logic merge_posted;
  logic merge_started;
  logic v_leaf_pending;
  logic merge_exit;
  logic v_leaf;
  logic release_pending;

  assign v_leaf = !root && !as_u_child;

  assign pass_free = !lanes_busy && !pass_start;

  always_comb begin
    start_split = 1'b0;
    start_merge = 1'b0;
    start_root_leaf = 1'b0;
    post_leaf = 1'b0;
    post_v_leaf = 1'b0;
    post_leaf_merge = 1'b0;
    post_combine = 1'b0;
    post_merge = 1'b0;
    merge_exit = 1'b0;
    case (state)
      S_ENTER: begin
        start_root_leaf = node_leaf && root && pass_free;
        start_split = !node_leaf && (root || !v_fused[level]) && pass_free;
      end
      S_PRUNE_WAIT: begin
        post_leaf = prune_done && leaf_write_needed && as_u_child && slot_free;
        post_leaf_merge = prune_done && v_leaf && slot_free;
      end
      S_LEAF_CMD: begin
        post_leaf = slot_free;
      end
      S_UP: begin
        post_combine = !root && as_u_child && parent_combine && slot_free;
      end
      S_MERGE: begin
        post_merge = !merge_posted && slot_free;
        post_v_leaf = merge_posted && v_leaf_pending && slot_free;
        start_merge = !merge_started && pass_free && (merge_posted || slot_free);
        merge_exit = (merge_started || start_merge) && (!v_leaf_pending || post_v_leaf);
      end
      default: begin
      end
    endcase
  end

  // The pruner takes the candidates at the edge that ends cands_done, so
  // ranking starts one cycle later.
  assign prune_go = state == S_LEAF_WAIT && cands_seen && (msg_store_free || !first_leaf);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      code_r <= 2'd0;
      code_m <= 4'd10;
      level <= 4'd0;
      r <= 3'd0;
      dir <= '0;
      v_fused <= '0;
      first_leaf <= 1'b0;
      cands_seen <= 1'b0;
      merge_posted <= 1'b0;
      merge_started <= 1'b0;
      v_leaf_pending <= 1'b0;
      release_pending <= 1'b0;
      stream_granted <= 1'b0;
      nibble_wait <= 1'b0;
      rd_tag <= 1'b0;
      msg_k <= 8'd0;
      frame_release <= 1'b0;
      prune_first <= 1'b0;
      prune_last <= 1'b0;
      leaf_nbits <= 4'd0;
      pass_start <= 1'b0;
      pass_src <= SRC_BANK;
      pass_merge <= 1'b0;
      pass_level <= 4'd0;
      pass_store <= 4'd0;
      pass_leaf <= 1'b0;
      pass_leaf_pos <= 2'd0;
      pass_leaf_kind <= 2'd0;
      pass_leaf_k <= 4'd0;
      read_count <= 9'd0;
      reads_total <= 9'd0;
    end else begin
      frame_release <= 1'b0;
      pass_start <= 1'b0;

      if (prune_go) begin
        cands_seen <= 1'b0;
      end else if (cands_done) begin
        cands_seen <= 1'b1;
      end

      // Read engine
      if (replay) begin
        read_count <= (pass_src == SRC_PAIR) ? {replay_beat[7:0], 1'b0} : replay_beat;
        rd_tag <= ~rd_tag;
        nibble_wait <= 1'b1;
      end else if (read_issue) begin
        read_count <= read_count + 9'd1;
      end
      if (nib_available && !replay) begin
        nibble_wait <= 1'b0;
      end
      if (post_merge || post_leaf_merge) begin
        merge_posted <= 1'b1;
        stream_granted <= 1'b0;
      end else if (re_cmd_valid && re_cmd_ready && re_cmd_op == OP_MERGE) begin
        stream_granted <= 1'b1;
      end

      // The frame buffer is released once the lanes hold its last word.
      if (release_pending && pass_free) begin
        frame_release <= 1'b1;
        release_pending <= 1'b0;
      end

      // Pass descriptor
      if (start_split || start_merge) begin
        pass_start <= 1'b1;
        pass_src <= root ? SRC_PAIR : SRC_BANK;
        pass_merge <= start_merge;
        pass_level <= level;
        pass_store <= chain_store;
        pass_leaf <= chain_leaf;
        pass_leaf_pos <= chain_leaf_pos;
        pass_leaf_kind <= chain_leaf_kind;
        pass_leaf_k <= chain_leaf_k;
        read_count <= 9'd0;
        reads_total <= root ? (9'd1 << (level - 4'd2)) : (9'd1 << (level - 4'd3));
        nibble_wait <= 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (chain_store[i]) begin
            v_fused[level - 4'(1 + i)] <= i < 3;
          end
        end
      end
      if (start_root_leaf) begin
        pass_start <= 1'b1;
        pass_src <= SRC_LEAF;
        pass_merge <= 1'b0;
        pass_level <= level;
        pass_store <= 4'd0;
        pass_leaf <= 1'b1;
        pass_leaf_pos <= 2'd0;
        pass_leaf_kind <= node_kind(r, level);
        pass_leaf_k <= level;
        read_count <= 9'd0;
        reads_total <= 9'd1 << (level - 4'd2);
        nibble_wait <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (frame_valid) begin
            code_r <= frame_r;
            code_m <= frame_m;
            level <= frame_m;
            r <= {1'b0, frame_r};
            first_leaf <= 1'b1;
            msg_k <= message_length(frame_r, frame_m);
            state <= S_ENTER;
          end
        end

        S_ENTER: begin
          if (node_leaf) begin
            if (!root || start_root_leaf) begin
              if (root) begin
                release_pending <= 1'b1;
              end
              prune_first <= first_leaf;
              prune_last <= r == {1'b0, code_r};
              leaf_nbits <= node_message_bits(r, level);
              state <= S_LEAF_WAIT;
            end
          end else if (start_split || (!root && v_fused[level])) begin
            dir[level] <= 1'b0;
            level <= level - 4'd1;
            r <= r - 3'd1;
          end
        end

        S_LEAF_WAIT: begin
          if (prune_go) begin
            first_leaf <= 1'b0;
            state <= S_PRUNE_WAIT;
          end
        end

        // A v-child leaf goes on to its parent's merge at once.
        S_PRUNE_WAIT: begin
          if (prune_done) begin
            if (v_leaf) begin
              level <= level + 4'd1;
              r <= r + 3'd1;
              merge_posted <= post_leaf_merge;
              merge_started <= 1'b0;
              v_leaf_pending <= 1'b1;
              state <= S_MERGE;
            end else if (leaf_write_needed && !post_leaf) begin
              state <= S_LEAF_CMD;
            end else begin
              state <= S_UP;
            end
          end
        end

        S_LEAF_CMD: begin
          if (post_leaf) begin
            state <= S_UP;
          end
        end

        S_UP: begin
          if (root) begin
            state <= S_FINISH;
          end else if (!as_u_child) begin
            level <= level + 4'd1;
            r <= r + 3'd1;
            merge_posted <= 1'b0;
            merge_started <= 1'b0;
            v_leaf_pending <= 1'b0;
            state <= S_MERGE;
          end else if (post_combine || !parent_combine) begin
            level <= level + 4'd1;
          end
        end

        S_MERGE: begin
          if (start_merge) begin
            merge_started <= 1'b1;
            if (root) begin
              release_pending <= 1'b1;
            end
          end
          if (post_v_leaf) begin
            v_leaf_pending <= 1'b0;
          end
          if (merge_exit) begin
            dir[level] <= 1'b1;
            level <= level - 4'd1;
            state <= S_ENTER;
          end
        end

        default: begin
          if (!re_cmd_valid && !release_pending && !frame_release && pass_free) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != S_IDLE || re_cmd_valid;

endmodule
