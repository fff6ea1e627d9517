// LLR port, skid buffer and ping-pong frame buffers.
module rmdec_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run,            // RUN after its synchronizer
  input  logic [1:0]  code_r,         // quasi-static, sampled at the rise of run
  input  logic [3:0]  code_m,

  input  logic        llr_valid,
  input  logic [31:0] llr_data,
  output logic        llr_ready,

  output logic        frame_valid,
  output logic        frame_buf,
  output logic [1:0]  frame_r,
  output logic [3:0]  frame_m,
  input  logic        frame_release,
  input  logic        fb_rd_en,
  input  logic [7:0]  fb_rd_addr,
  output logic [31:0] fb_rd_data,
  output logic        ingest_busy
);

  localparam int DEPTH = 8;

  // PORT FLOPS
  logic                   ready_q;        // drives llr_ready
  logic                   ready_run_q;    // ready_q was granted while run was set
  logic                   beat_q;         // a beat was taken at the last edge
  logic                   beat_run_q;     // and its ready was granted by run
  logic [DEPTH-1:0][31:0] skid_data;

  // SKID STATE
  logic [2:0] wr_ptr;
  logic [2:0] rd_ptr;
  logic [3:0] occupancy;                  // entries held, parked beat included
  logic [3:0] frame_beats;                // entries that belong to a frame
  logic       parked;                     // newest entry is beat 0 of the next run
  logic [7:0] frame_pos;                  // beats of the current frame counted so far

  // CODE OF THE RUN
  logic       run_q;
  logic [1:0] code_r_q;
  logic [3:0] code_m_q;
  logic [3:0] code_m_legal;
  logic [7:0] frame_last;

  // FRAME BUFFER STATE
  logic       fill_buf;
  logic       read_buf;
  logic [1:0] fb_full;
  logic [7:0] wr_word;
  logic [1:0] tag_r [2];
  logic [3:0] tag_m [2];
  logic       rd_sel_d1;
  logic       rd_sel_d2;

  // SKID ENTRIES
  // Each entry sits on its own gated clock, so llr_data reaches the flops with no
  // gate in front. The entry after the newest one is written whenever ready is
  // high, and it only counts once the registered valid says a beat was taken.
  logic [2:0] wr_slot;

  assign wr_slot = wr_ptr + {2'b00, beat_q};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [31:0] entry_q;

    rmdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q && (wr_slot == 3'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= llr_data;
    end

    assign skid_data[i] = entry_q;
  end

  // CODE CAPTURE
  logic run_rise;

  assign run_rise = run && !run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      code_r_q <= 2'd3;
      code_m_q <= 4'd10;
    end else begin
      run_q <= run;
      if (run_rise) begin
        code_r_q <= code_r;
        code_m_q <= code_m;
      end
    end
  end

  // m is forced into the supported range, so that no captured value, such as one
  // that the scan chains leave, gives a frame length outside it.
  always_comb begin
    if (code_m_q < 4'd6) begin
      code_m_legal = 4'd6;
    end else if (code_m_q > 4'd10) begin
      code_m_legal = 4'd10;
    end else begin
      code_m_legal = code_m_q;
    end
  end

  assign frame_last = 8'((9'd1 << (code_m_legal - 4'd2)) - 9'd1);

  // BEAT ACCOUNTING
  // A beat is counted one cycle after it is taken. At a frame boundary it starts
  // a frame only if run granted its ready or is set now. Otherwise it is the beat
  // that follows a stopped frame, and it waits as beat 0 of the next run.
  logic       promote;
  logic [7:0] pos_start;
  logic       beat_in_frame;
  logic       beat_parks;
  logic [7:0] frame_pos_next;
  logic       pop;
  logic [3:0] occupancy_next;
  logic [3:0] frame_beats_next;
  logic       ready_next;

  assign promote = parked && (run || (beat_q && beat_run_q));
  assign pos_start = promote ? 8'd1 : frame_pos;
  assign beat_in_frame = beat_q && (beat_run_q || run || (pos_start != 8'd0));
  assign beat_parks = beat_q && !beat_in_frame;

  always_comb begin
    frame_pos_next = pos_start;
    if (beat_in_frame) begin
      if (pos_start == frame_last) begin
        frame_pos_next = 8'd0;
      end else begin
        frame_pos_next = pos_start + 8'd1;
      end
    end
  end

  assign pop = (frame_beats != 4'd0) && !fb_full[fill_buf];

  assign occupancy_next = occupancy + {3'b000, beat_q} - {3'b000, pop};
  assign frame_beats_next = frame_beats + {3'b000, promote} + {3'b000, beat_in_frame} - {3'b000, pop};

  // Two free entries cover the beat that may be in flight and the next one.
  assign ready_next = (occupancy_next <= 4'(DEPTH - 2)) && (run || (frame_pos_next != 8'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_run_q <= 1'b0;
      beat_q <= 1'b0;
      beat_run_q <= 1'b0;
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      occupancy <= 4'd0;
      frame_beats <= 4'd0;
      parked <= 1'b0;
      frame_pos <= 8'd0;
    end else begin
      ready_q <= ready_next;
      ready_run_q <= run;
      beat_q <= llr_valid && ready_q;
      beat_run_q <= ready_run_q;
      wr_ptr <= wr_slot;
      rd_ptr <= rd_ptr + {2'b00, pop};
      occupancy <= occupancy_next;
      frame_beats <= frame_beats_next;
      parked <= (parked && !promote) || beat_parks;
      frame_pos <= frame_pos_next;
    end
  end

  assign llr_ready = ready_q;

  // FRAME BUFFER WRITE
  logic [31:0] head_data;
  logic [31:0] fb_wr_data;
  logic        last_word;

  assign head_data = skid_data[rd_ptr];

  for (genvar q = 0; q < 4; q++) begin : g_saturate
    assign fb_wr_data[8*q +: 8] = (head_data[8*q +: 8] == 8'h80) ? 8'h81 : head_data[8*q +: 8];
  end

  assign last_word = (wr_word == frame_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_word <= 8'd0;
      fill_buf <= 1'b0;
      read_buf <= 1'b0;
      fb_full <= 2'b00;
      tag_r[0] <= 2'd0;
      tag_r[1] <= 2'd0;
      tag_m[0] <= 4'd6;
      tag_m[1] <= 4'd6;
    end else begin
      if (pop) begin
        if (last_word) begin
          wr_word <= 8'd0;
          fill_buf <= !fill_buf;
          fb_full[fill_buf] <= 1'b1;
          tag_r[fill_buf] <= code_r_q;
          tag_m[fill_buf] <= code_m_legal;
        end else begin
          wr_word <= wr_word + 8'd1;
        end
      end

      if (frame_release && fb_full[read_buf]) begin
        read_buf <= !read_buf;
        fb_full[read_buf] <= 1'b0;
      end
    end
  end

  // FRAME HANDSHAKE
  assign frame_valid = fb_full[read_buf];
  assign frame_buf = read_buf;
  assign frame_r = tag_r[read_buf];
  assign frame_m = tag_m[read_buf];

  assign ingest_busy = (frame_pos != 8'd0) || (frame_beats != 4'd0) || (wr_word != 8'd0) || (fb_full != 2'b00);

  // FRAME BUFFER MACROS
  // A buffer is written only while it is being filled and read only while it
  // holds the frame offered to the sequencer, so the two never meet on one macro.
  logic        fb0_write;
  logic        fb1_write;
  logic        fb0_read;
  logic        fb1_read;
  logic [31:0] fb0_dout;
  logic [31:0] fb1_dout;

  assign fb0_write = pop && !fill_buf;
  assign fb1_write = pop && fill_buf;
  assign fb0_read = fb_rd_en && !read_buf;
  assign fb1_read = fb_rd_en && read_buf;

  rmdec_sram_256x32 u_fb0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (fb0_write || fb0_read),
    .we      (fb0_write),
    .addr    (fb0_write ? wr_word : fb_rd_addr),
    .din     (fb_wr_data),
    .bm      (32'hffff_ffff),
    .dout    (fb0_dout)
  );

  rmdec_sram_256x32 u_fb1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (fb1_write || fb1_read),
    .we      (fb1_write),
    .addr    (fb1_write ? wr_word : fb_rd_addr),
    .din     (fb_wr_data),
    .bm      (32'hffff_ffff),
    .dout    (fb1_dout)
  );

  // READ DATA SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_sel_d1 <= 1'b0;
      rd_sel_d2 <= 1'b0;
    end else begin
      rd_sel_d1 <= read_buf;
      rd_sel_d2 <= rd_sel_d1;
    end
  end

  assign fb_rd_data = rd_sel_d2 ? fb1_dout : fb0_dout;

endmodule
