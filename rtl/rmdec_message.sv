// Message store of the eight paths, message assembly and the message port.
module rmdec_message (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            prune_go,
  input  logic            prune_first,
  input  logic            prune_done,
  input  logic [7:0][2:0] surv_parent,
  input  logic [7:0][7:0] surv_bits,
  input  logic [3:0]      leaf_nbits,
  input  logic            cw_done,
  input  logic [7:0]      msg_k,
  output logic            msg_store_free,
  output logic            message_busy,

  output logic            msg_valid,
  output logic [31:0]     msg_data,
  output logic            msg_last,
  input  logic            msg_ready
);

  localparam int MESSAGE_BITS = 176;

  // MESSAGE LENGTH
  // prune_first is only valid with prune_go, so it is kept for the store update.
  logic       first_prune;
  logic [7:0] length;
  logic [7:0] base_length;
  logic [8:0] end_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_prune <= 1'b1;
    end else if (prune_go) begin
      first_prune <= prune_first;
    end
  end

  assign base_length = first_prune ? 8'd0 : length;
  assign end_length  = {1'b0, base_length} + {5'd0, leaf_nbits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 8'd0;
    end else if (prune_done) begin
      length <= end_length[7:0];
    end
  end

  // APPEND POSITIONS
  // The leaf bits are turned by base_length mod 8, so position i takes bit i mod 8 of the turned
  // byte. Positions at or above the new length are cleared, so no slot needs a reset.
  logic [7:0]              nbits_mask;
  logic [MESSAGE_BITS-1:0] keep;
  logic [MESSAGE_BITS-1:0] append;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      nbits_mask[d] = (4'(d) < leaf_nbits);
    end
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      keep[i]   = (9'(i) < {1'b0, base_length});
      append[i] = !keep[i] && (9'(i) < end_length);
    end
  end

  // MESSAGE STORE
  logic [7:0][MESSAGE_BITS-1:0] store;

  for (genvar t = 0; t < 8; t++) begin : g_slot
    logic [7:0]              masked_bits;
    logic [7:0]              turned_bits;
    logic [MESSAGE_BITS-1:0] parent_message;
    logic [MESSAGE_BITS-1:0] next_message;
    logic [MESSAGE_BITS-1:0] slot_message;
    logic                    slot_clk;

    assign masked_bits    = surv_bits[t] & nbits_mask;
    assign parent_message = store[surv_parent[t]];

    always_comb begin
      for (int d = 0; d < 8; d++) begin
        turned_bits[d] = masked_bits[3'(d) - base_length[2:0]];
      end
      for (int i = 0; i < MESSAGE_BITS; i++) begin
        next_message[i] = (keep[i] && parent_message[i]) || (append[i] && turned_bits[i % 8]);
      end
    end

    rmdec_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (prune_done),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_message <= next_message;
    end

    assign store[t] = slot_message;
  end

  // STORE HAND-OFF
  // Slot 0 holds the final message from the cycle after cw_done.
  logic       copy_pending;
  logic [7:0] pending_k;
  logic       assembly_full;
  logic       copy;

  assign copy = copy_pending && !assembly_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending   <= 1'b0;
      msg_store_free <= 1'b1;
    end else if (cw_done) begin
      copy_pending   <= 1'b1;
      msg_store_free <= 1'b0;
    end else if (copy) begin
      copy_pending   <= 1'b0;
      msg_store_free <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cw_done) begin
      pending_k <= msg_k;
    end
  end

  // ASSEMBLY REGISTER
  logic [MESSAGE_BITS-1:0] assembly;
  logic [7:0]              assembly_k;
  logic                    assembly_clk;

  rmdec_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly   <= store[0];
    assembly_k <= pending_k;
  end

  // WORD SEQUENCE
  logic [2:0]  last_word;
  logic [2:0]  word;
  logic [4:0]  tail_bits;
  logic [31:0] word_bits;
  logic [31:0] word_mask;
  logic        word_valid;
  logic        word_last;
  logic        word_ready;
  logic        word_taken;

  assign last_word  = 3'((assembly_k - 8'd1) >> 5);
  assign tail_bits  = assembly_k[4:0];
  assign word_valid = assembly_full;
  assign word_last  = (word == last_word);
  assign word_taken = word_valid && word_ready;

  always_comb begin
    word_bits = '0;
    for (int w = 0; w < 6; w++) begin
      if (word == 3'(w)) begin
        word_bits = 32'(assembly >> (32 * w));
      end
    end
    for (int b = 0; b < 32; b++) begin
      word_mask[b] = !word_last || (tail_bits == 5'd0) || (5'(b) < tail_bits);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      word          <= 3'd0;
    end else if (copy) begin
      assembly_full <= 1'b1;
      word          <= 3'd0;
    end else if (word_taken) begin
      assembly_full <= !word_last;
      word          <= word + 3'd1;
    end
  end

  // OUTPUT SKID BUFFER
  // msg_ready only steers these two entries, and the word sequence sees the registered skid state.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_open;

  assign word_ready  = !skid_valid;
  assign output_open = !msg_valid || msg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_open) begin
      msg_valid  <= skid_valid || word_taken;
      skid_valid <= 1'b0;
    end else if (word_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_data <= '0;
      msg_last <= 1'b0;
    end else if (output_open) begin
      if (skid_valid) begin
        msg_data <= skid_data;
        msg_last <= skid_last;
      end else begin
        msg_data <= word_bits & word_mask;
        msg_last <= word_taken && word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_open && word_taken) begin
      skid_data <= word_bits & word_mask;
      skid_last <= word_last;
    end
  end

  // BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_busy <= 1'b0;
    end else begin
      message_busy <= cw_done || copy_pending || assembly_full || skid_valid || msg_valid;
    end
  end

endmodule
