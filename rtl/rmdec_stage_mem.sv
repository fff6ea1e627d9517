// Stage banks S0 to S7 with the level pointer table and the read crossbar.
module rmdec_stage_mem (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            rd_req,             // read in the next cycle
  input  logic [8:0]      rd_addr,
  input  logic            rd_tag,
  input  logic            wr_req,             // write in the next cycle
  input  logic [8:0]      wr_addr,
  input  logic [7:0][63:0] wr_data,           // valid in the write cycle

  input  logic            pass_start,
  input  logic [1:0]      pass_src,
  input  logic [3:0]      pass_level,
  input  logic [3:0]      pass_store,

  input  logic            prune_done,
  input  logic [7:0][2:0] surv_parent,

  output logic            rd_valid,
  output logic            rd_data_tag,
  output logic [7:0][63:0] rd_data
);

  localparam logic [1:0] SRC_BANK = 2'd0;

  logic            bank_access;               // any bank in use, for read tracking
  logic [7:0]      bank_en;
  logic            bank_we;
  logic [8:0]      bank_addr;
  logic            bank_tag;
  logic            read_stage1;
  logic            read_stage2;
  logic            tag_stage1;
  logic            tag_stage2;
  logic [7:0][63:0] bank_dout;
  logic [7:0][7:0][2:0] ptr;                  // ptr[p][l - 3], levels 3 to 10
  logic [7:0][2:0] read_sel;
  logic [7:0]      read_mask;                 // banks that some path's read_sel names
  logic [7:0]      next_mask;
  logic            mask_load;
  logic [7:0]      read_banks;
  logic [7:0]      set_mask;
  logic [7:0][63:0] crossbar;
  logic            data_clk;
  logic            table_clk;

  // BANK CONTROL
  // A write wins over a read. The sequencer never asks for both. Every bank is
  // written, but a read enables only the banks that some path reads, so a bank
  // that no path selects keeps its last word in the wrapper flops, unseen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_access <= 1'b0;
      bank_en <= 8'd0;
      bank_we <= 1'b0;
      bank_tag <= 1'b0;
      bank_addr <= 9'd0;
    end else begin
      bank_access <= rd_req | wr_req;
      bank_en <= {8{wr_req}} | ({8{rd_req}} & read_banks);
      bank_we <= wr_req;
      bank_tag <= rd_tag;
      if (rd_req | wr_req) begin
        bank_addr <= wr_req ? wr_addr : rd_addr;
      end
    end
  end

  // BANKS
  rmdec_sram_512x64 u_s0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[0]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[0]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[0])
  );

  rmdec_sram_512x64 u_s1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[1]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[1]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[1])
  );

  rmdec_sram_512x64 u_s2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[2]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[2]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[2])
  );

  rmdec_sram_512x64 u_s3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[3]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[3]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[3])
  );

  rmdec_sram_512x64 u_s4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[4]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[4]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[4])
  );

  rmdec_sram_512x64 u_s5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[5]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[5]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[5])
  );

  rmdec_sram_512x64 u_s6 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[6]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[6]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[6])
  );

  rmdec_sram_512x64 u_s7 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (bank_en[7]),
    .we      (bank_we),
    .addr    (bank_addr),
    .din     (wr_data[7]),
    .bm      ({64{1'b1}}),
    .dout    (bank_dout[7])
  );

  // READ TRACKING
  // The wrapper's output flops hold the word two cycles after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      rd_valid <= 1'b0;
      tag_stage1 <= 1'b0;
      tag_stage2 <= 1'b0;
      rd_data_tag <= 1'b0;
    end else begin
      read_stage1 <= bank_access & ~bank_we;
      read_stage2 <= read_stage1;
      rd_valid <= read_stage2;
      tag_stage1 <= bank_tag;
      tag_stage2 <= tag_stage1;
      rd_data_tag <= tag_stage2;
    end
  end

  // POINTER TABLE
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      set_mask[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (pass_store[i] && pass_level >= 4'(4 + i)) begin
        set_mask[3'(pass_level - 4'(4 + i))] = 1'b1;
      end
    end
  end

  // Levels 3 to 9 only, so that the level 10 column stays unused.
  always_comb begin
    next_mask = 8'd0;
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 7; l++) begin
        if (pass_level == 4'(l + 3)) begin
          next_mask[ptr[p][l]] = 1'b1;
        end
      end
    end
  end

  // The first read of a pass can be requested in its start cycle, before the
  // new selects are loaded, so it takes the mask that is being loaded.
  assign mask_load = !prune_done && pass_start && pass_src == SRC_BANK && pass_level >= 4'd3 && pass_level <= 4'd9;
  assign read_banks = mask_load ? next_mask : read_mask;

  // The table loads only at prunes and pass starts, both from flops.
  rmdec_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (prune_done | pass_start),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        for (int l = 0; l < 8; l++) begin
          ptr[p][l] <= 3'(p);
        end
        read_sel[p] <= 3'(p);
      end
      read_mask <= 8'hff;
    end else if (prune_done) begin
      for (int p = 0; p < 8; p++) begin
        ptr[p] <= ptr[surv_parent[p]];
      end
    end else if (pass_start) begin
      for (int p = 0; p < 8; p++) begin
        for (int l = 0; l < 8; l++) begin
          if (set_mask[l]) begin
            ptr[p][l] <= 3'(p);
          end
        end
        if (pass_src == SRC_BANK && pass_level >= 4'd3 && pass_level <= 4'd9) begin
          read_sel[p] <= ptr[p][3'(pass_level - 4'd3)];
        end
      end
      if (mask_load) begin
        read_mask <= next_mask;
      end
    end
  end

  // READ CROSSBAR
  // The select of each path is fixed for a pass, so only the 8:1 mux sits
  // between the wrapper flops and the data register.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      crossbar[p] = bank_dout[read_sel[p]];
    end
  end

  rmdec_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= crossbar;
  end

endmodule
