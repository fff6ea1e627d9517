`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS          = 16;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  REPORT_LIMIT    = 4;     // mismatches printed per chain

  // BLOCK
  // Shift mode with both resets inactive and every functional input at 0.
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        llr_ready;
  logic        msg_valid;
  logic [31:0] msg_data;
  logic        msg_last;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  rmdec u_rmdec (
    .clk       (clk),
    .rst_n     (1'b1),
    .llr_valid (1'b0),
    .llr_data  (32'd0),
    .llr_ready (llr_ready),
    .msg_valid (msg_valid),
    .msg_data  (msg_data),
    .msg_last  (msg_last),
    .msg_ready (1'b0),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN TABLE
  // One word per chain: bit 20 is the traced inversion, bits 15:0 the length (0 skips the chain).
  logic [23:0]       chain_words [CHAINS];
  int                length [CHAINS];
  bit                invert [CHAINS];
  int                cycles;
  int                margin;
  int                seed;
  string             table_file;

  // PATTERN AND RESULTS
  logic [CHAINS-1:0] sent [];              // scan_in of every cycle
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                unknown [CHAINS];
  int                first [CHAINS];

  initial begin
    if (!$value$plusargs("chain_table=%s", table_file)) begin
      $display("no +chain_table given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(table_file, chain_words);

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_words[c])) begin
        $display("chain table %s is incomplete", table_file);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[c] = chain_words[c][15:0];
      invert[c] = chain_words[c][20];
      if (length[c] + margin > cycles) cycles = length[c] + margin;
      first[c] = -1;
    end
    sent = new[cycles];

    // SHIFT
    // Data changes with the falling edge and scan_out is read just before the rising edge, so a
    // bit sent before rising edge n is expected back before rising edge n + length.
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = $urandom();
      scan_in = sent[cycle];
      #(SHIFT_PERIOD_NS / 2.0 - 1.0);

      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && cycle >= length[c]) begin
          logic [CHAINS-1:0] word;
          logic              expected;
          word = sent[cycle - length[c]];
          expected = word[c] ^ invert[c];
          checked[c]++;
          if ($isunknown(scan_out[c])) unknown[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < REPORT_LIMIT)
              $display("mismatch chain %0d cycle %0d expected %b got %b", c, cycle, expected, scan_out[c]);
            if (mismatches[c] == 0) first[c] = cycle;
            mismatches[c]++;
          end
        end
      end
      #1.0;

      clk = 1'b1;
      hclk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b0;
      hclk = 1'b0;
    end

    // REPORT
    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d length %0d checked %0d mismatches %0d unknown %0d first %0d",
               c, length[c], checked[c], mismatches[c], unknown[c], first[c]);
    begin
      bit pass;
      pass = 1'b1;
      for (int c = 0; c < CHAINS; c++)
        if (length[c] == 0 || checked[c] == 0 || mismatches[c] != 0 || unknown[c] != 0) pass = 1'b0;
      if (pass) $display("SCAN SHIFT PASS");
      else $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
