// Single-port 512x64 stage memory macro with registered read data.
module rmdec_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);

  logic [63:0] macro_dout;
  logic        read_done;                     // macro output changed at the last edge
  logic        data_clk;

  // MACRO
  // Enables are active high. A read is requested only when not writing, so the
  // macro output holds its last read word through writes.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA FLOPS
  // Nothing may sit between the macro pins and these flops, because the
  // clock-to-output of the macro uses most of the cycle at the slow corner.
  // They are clocked only after a read, because the macro output holds between
  // reads, and the gate delays their clock behind the macro's as the read needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= en & ~we;
    end
  end

  rmdec_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dout <= macro_dout;
  end

endmodule
