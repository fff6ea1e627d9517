// Soft-decision Reed-Muller list decoder, top level.
module rmdec #(
  parameter int LEAF_ENGINES = 3          // 1 to 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        llr_valid,
  input  logic [31:0] llr_data,
  output logic        llr_ready,

  output logic        msg_valid,
  output logic [31:0] msg_data,
  output logic        msg_last,
  input  logic        msg_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int P = 8;                   // slots
  localparam logic [1:0] LEAF_REPETITION = 2'd0;
  localparam logic [1:0] LEAF_FULL_RATE  = 2'd1;

  // CORE RESET
  logic core_rst_n;

  rmdec_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // NETS
  // Run and code in the core
  logic        run_core;
  logic [1:0]  code_r_core;
  logic [3:0]  code_m_core;

  // Frame handshake and frame buffer read
  logic        frame_valid;
  logic        frame_buf;
  logic [1:0]  frame_r;
  logic [3:0]  frame_m;
  logic        frame_release;
  logic        fb_rd_en;
  logic [7:0]  fb_rd_addr;
  logic [31:0] fb_rd_data;
  logic        ingest_busy;

  // Stage memory
  logic               rd_req;
  logic [8:0]         rd_addr;
  logic               rd_valid;
  logic [P-1:0][63:0] rd_data;
  logic               wr_req;
  logic [8:0]         wr_addr;
  logic [P-1:0][63:0] wr_data;

  // Pass control
  logic        pass_start;
  logic [1:0]  pass_src;
  logic        pass_merge;
  logic [3:0]  pass_level;
  logic [3:0]  pass_store;
  logic        pass_leaf;
  logic [1:0]  pass_leaf_pos;
  logic [1:0]  pass_leaf_kind;
  logic [3:0]  pass_leaf_k;
  logic        lanes_busy;
  logic        fb_data_valid;
  logic        fb_data_high;
  logic        nib_available;
  logic        replay;
  logic [8:0]  replay_beat;
  logic        rd_tag;
  logic        rd_data_tag;
  logic        fb_data_tag;

  // Leaf input stream
  logic         leaf_start;
  logic [1:0]   leaf_kind;
  logic [3:0]   leaf_k;
  logic         leaf_in_valid;
  logic [7:0]   leaf_in_group;
  logic [255:0] leaf_in_llr;
  logic         leaf_in_last;

  // Candidates from the leaf units
  logic [P-1:0]        direct_cand_wr;
  logic [P-1:0][16:0]  direct_cand_pen0;
  logic [P-1:0][16:0]  direct_cand_pen1;
  logic [P-1:0][7:0]   direct_cand_bits0;
  logic [P-1:0][7:0]   direct_cand_bits1;
  logic                direct_cands_done;

  logic [LEAF_ENGINES-1:0][P-1:0]       engine_cand_wr;
  logic [LEAF_ENGINES-1:0][P-1:0][16:0] engine_cand_pen0;
  logic [LEAF_ENGINES-1:0][P-1:0][16:0] engine_cand_pen1;
  logic [LEAF_ENGINES-1:0][P-1:0][7:0]  engine_cand_bits0;
  logic [LEAF_ENGINES-1:0][P-1:0][7:0]  engine_cand_bits1;
  logic [LEAF_ENGINES-1:0]              engine_cands_done;  // fht_done of each engine

  // Candidates to the pruner
  logic [P-1:0]        cand_wr;
  logic [P-1:0][16:0]  cand_pen0;
  logic [P-1:0][16:0]  cand_pen1;
  logic [P-1:0][7:0]   cand_bits0;
  logic [P-1:0][7:0]   cand_bits1;
  logic                cands_done;

  // Prune
  logic                prune_go;
  logic                prune_first;
  logic                prune_last;
  logic                prune_done;
  logic [P-1:0][2:0]   surv_parent;
  logic [P-1:0]        surv_rank;
  logic [P-1:0][7:0]   surv_bits;
  logic [P-1:0]        slot_valid;
  logic [P-1:0][16:0]  metric;
  logic                cw_done;

  // Message store
  logic [3:0]  leaf_nbits;
  logic [7:0]  msg_k;
  logic        msg_store_free;
  logic        message_busy;

  // Re-encoder
  logic        re_cmd_valid;
  logic        re_cmd_ready;
  logic [1:0]  re_cmd_op;
  logic [3:0]  re_cmd_level;
  logic        re_cmd_dest;
  logic        re_cmd_vleaf;
  logic [1:0]  re_cmd_leaf_kind;
  logic [3:0]  re_cmd_leaf_k;
  logic        vbit_valid;
  logic [31:0] vbit_data;
  logic        vbit_ready;

  // Sequencer state
  logic        seq_busy;

  // Fabric side
  logic        run;
  logic [1:0]  code_r;
  logic [3:0]  code_m;
  logic        core_busy;
  logic        core_in_reset;
  logic        done_event;
  logic [16:0] done_metric;

  // INGEST
  rmdec_ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run_core),
    .code_r        (code_r_core),
    .code_m        (code_m_core),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_ready     (llr_ready),
    .frame_valid   (frame_valid),
    .frame_buf     (frame_buf),
    .frame_r       (frame_r),
    .frame_m       (frame_m),
    .frame_release (frame_release),
    .fb_rd_en      (fb_rd_en),
    .fb_rd_addr    (fb_rd_addr),
    .fb_rd_data    (fb_rd_data),
    .ingest_busy   (ingest_busy)
  );

  // SEQUENCER
  rmdec_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_valid      (frame_valid),
    .frame_r          (frame_r),
    .frame_m          (frame_m),
    .frame_release    (frame_release),
    .fb_rd_en         (fb_rd_en),
    .fb_rd_addr       (fb_rd_addr),
    .fb_data_valid    (fb_data_valid),
    .fb_data_high     (fb_data_high),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .wr_req           (wr_req),
    .pass_start       (pass_start),
    .pass_src         (pass_src),
    .pass_merge       (pass_merge),
    .pass_level       (pass_level),
    .pass_store       (pass_store),
    .pass_leaf        (pass_leaf),
    .pass_leaf_pos    (pass_leaf_pos),
    .pass_leaf_kind   (pass_leaf_kind),
    .pass_leaf_k      (pass_leaf_k),
    .lanes_busy       (lanes_busy),
    .nib_available    (nib_available),
    .replay           (replay),
    .replay_beat      (replay_beat),
    .rd_tag           (rd_tag),
    .fb_data_tag      (fb_data_tag),
    .cands_done       (cands_done),
    .prune_go         (prune_go),
    .prune_first      (prune_first),
    .prune_last       (prune_last),
    .prune_done       (prune_done),
    .leaf_nbits       (leaf_nbits),
    .msg_k            (msg_k),
    .msg_store_free   (msg_store_free),
    .re_cmd_valid     (re_cmd_valid),
    .re_cmd_ready     (re_cmd_ready),
    .re_cmd_op        (re_cmd_op),
    .re_cmd_level     (re_cmd_level),
    .re_cmd_dest      (re_cmd_dest),
    .re_cmd_vleaf     (re_cmd_vleaf),
    .re_cmd_leaf_kind (re_cmd_leaf_kind),
    .re_cmd_leaf_k    (re_cmd_leaf_k),
    .busy             (seq_busy)
  );

  // STAGE MEMORY
  rmdec_stage_mem u_stage_mem (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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

  // LANES
  rmdec_lanes u_lanes (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_src       (pass_src),
    .pass_merge     (pass_merge),
    .pass_level     (pass_level),
    .pass_store     (pass_store),
    .pass_leaf      (pass_leaf),
    .pass_leaf_pos  (pass_leaf_pos),
    .pass_leaf_kind (pass_leaf_kind),
    .pass_leaf_k    (pass_leaf_k),
    .lanes_busy     (lanes_busy),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .fb_data_valid  (fb_data_valid),
    .fb_data_high   (fb_data_high),
    .fb_rd_data     (fb_rd_data),
    .vbit_valid     (vbit_valid),
    .vbit_data      (vbit_data),
    .vbit_ready     (vbit_ready),
    .nib_available  (nib_available),
    .replay         (replay),
    .replay_beat    (replay_beat),
    .rd_data_tag    (rd_data_tag),
    .fb_data_tag    (fb_data_tag),
    .leaf_start     (leaf_start),
    .leaf_kind      (leaf_kind),
    .leaf_k         (leaf_k),
    .leaf_in_valid  (leaf_in_valid),
    .leaf_in_group  (leaf_in_group),
    .leaf_in_llr    (leaf_in_llr),
    .leaf_in_last   (leaf_in_last)
  );

  // DIRECT LEAVES
  rmdec_leaf_direct u_leaf_direct (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .leaf_start    (leaf_start),
    .leaf_kind     (leaf_kind),
    .leaf_in_valid (leaf_in_valid),
    .leaf_in_group (leaf_in_group),
    .leaf_in_llr   (leaf_in_llr),
    .leaf_in_last  (leaf_in_last),
    .cand_wr       (direct_cand_wr),
    .cand_pen0     (direct_cand_pen0),
    .cand_pen1     (direct_cand_pen1),
    .cand_bits0    (direct_cand_bits0),
    .cand_bits1    (direct_cand_bits1),
    .cands_done    (direct_cands_done)
  );

  // TRANSFORM ENGINES
  for (genvar e = 0; e < LEAF_ENGINES; e++) begin : g_engine
    rmdec_fht_engine #(
      .ENGINE       (e),
      .LEAF_ENGINES (LEAF_ENGINES)
    ) u_engine (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .leaf_kind     (leaf_kind),
      .leaf_k        (leaf_k),
      .leaf_in_valid (leaf_in_valid),
      .leaf_in_group (leaf_in_group),
      .leaf_in_llr   (leaf_in_llr),
      .leaf_in_last  (leaf_in_last),
      .cand_wr       (engine_cand_wr[e]),
      .cand_pen0     (engine_cand_pen0[e]),
      .cand_pen1     (engine_cand_pen1[e]),
      .cand_bits0    (engine_cand_bits0[e]),
      .cand_bits1    (engine_cand_bits1[e]),
      .fht_done      (engine_cands_done[e])
    );
  end

  // CANDIDATE SELECT
  // The leaf kind is taken at leaf_start because the engines report after the
  // stream has ended. Engines finish in any order, so each done is remembered
  // until all of them have reported.
  logic                    direct_leaf_q;
  logic [LEAF_ENGINES-1:0] engine_done_q;
  logic [LEAF_ENGINES-1:0] engine_done_all;
  logic                    engines_done;

  assign engine_done_all = engine_done_q | engine_cands_done;
  assign engines_done = &engine_done_all;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      direct_leaf_q <= 1'b0;
      engine_done_q <= '0;
    end else begin
      if (leaf_start) begin
        direct_leaf_q <= (leaf_kind == LEAF_REPETITION) || (leaf_kind == LEAF_FULL_RATE);
      end
      if (leaf_start || engines_done) begin
        engine_done_q <= '0;
      end else begin
        engine_done_q <= engine_done_all;
      end
    end
  end

  for (genvar p = 0; p < P; p++) begin : g_path
    localparam int E = p % LEAF_ENGINES;

    assign cand_wr[p] = direct_leaf_q ? direct_cand_wr[p] : engine_cand_wr[E][p];
    assign cand_pen0[p] = direct_leaf_q ? direct_cand_pen0[p] : engine_cand_pen0[E][p];
    assign cand_pen1[p] = direct_leaf_q ? direct_cand_pen1[p] : engine_cand_pen1[E][p];
    assign cand_bits0[p] = direct_leaf_q ? direct_cand_bits0[p] : engine_cand_bits0[E][p];
    assign cand_bits1[p] = direct_leaf_q ? direct_cand_bits1[p] : engine_cand_bits1[E][p];
  end

  assign cands_done = direct_leaf_q ? direct_cands_done : engines_done;

  // PRUNER
  rmdec_pruner u_pruner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cand_wr     (cand_wr),
    .cand_pen0   (cand_pen0),
    .cand_pen1   (cand_pen1),
    .cand_bits0  (cand_bits0),
    .cand_bits1  (cand_bits1),
    .prune_go    (prune_go),
    .prune_first (prune_first),
    .prune_last  (prune_last),
    .prune_done  (prune_done),
    .surv_parent (surv_parent),
    .surv_rank   (surv_rank),
    .surv_bits   (surv_bits),
    .slot_valid  (slot_valid),
    .metric      (metric),
    .cw_done     (cw_done)
  );

  // RE-ENCODER
  rmdec_reencoder u_reencoder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .re_cmd_valid     (re_cmd_valid),
    .re_cmd_ready     (re_cmd_ready),
    .re_cmd_op        (re_cmd_op),
    .re_cmd_level     (re_cmd_level),
    .re_cmd_dest      (re_cmd_dest),
    .re_cmd_vleaf     (re_cmd_vleaf),
    .re_cmd_leaf_kind (re_cmd_leaf_kind),
    .re_cmd_leaf_k    (re_cmd_leaf_k),
    .vbit_valid       (vbit_valid),
    .vbit_data        (vbit_data),
    .vbit_ready       (vbit_ready),
    .prune_done       (prune_done),
    .surv_parent      (surv_parent),
    .surv_bits        (surv_bits)
  );

  // MESSAGE
  rmdec_message u_message (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .prune_go       (prune_go),
    .prune_done     (prune_done),
    .prune_first    (prune_first),
    .surv_parent    (surv_parent),
    .surv_bits      (surv_bits),
    .leaf_nbits     (leaf_nbits),
    .cw_done        (cw_done),
    .msg_k          (msg_k),
    .msg_store_free (msg_store_free),
    .message_busy   (message_busy),
    .msg_valid      (msg_valid),
    .msg_data       (msg_data),
    .msg_last       (msg_last),
    .msg_ready      (msg_ready)
  );

  // REGISTERS
  rmdec_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .run           (run),
    .code_r        (code_r),
    .code_m        (code_m),
    .core_busy     (core_busy),
    .core_in_reset (core_in_reset),
    .done_event    (done_event),
    .done_metric   (done_metric)
  );

  // CROSSINGS
  rmdec_cdc u_cdc (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .run_core      (run_core),
    .code_r_core   (code_r_core),
    .code_m_core   (code_m_core),
    .busy_core     (ingest_busy || seq_busy || message_busy),
    .cw_done       (cw_done),
    .metric_best   (metric[0]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (rst_n),
    .run           (run),
    .code_r        (code_r),
    .code_m        (code_m),
    .core_busy     (core_busy),
    .core_in_reset (core_in_reset),
    .done_event    (done_event),
    .done_metric   (done_metric)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 16'd0;

  // UNUSED
  // Kept for lint only. Synthesis removes this and the engine outputs of the
  // paths that an engine does not serve.
  logic unused_signals;

  assign unused_signals = ^{scan_in, frame_buf, surv_rank, slot_valid, metric[P-1:1],
                            engine_cand_wr, engine_cand_pen0, engine_cand_pen1, engine_cand_bits0,
                            engine_cand_bits1};

endmodule
