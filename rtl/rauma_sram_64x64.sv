// ----------------------------------------------------------------
// rauma_sram_64x64.sv
// State SRAM macro with its BIST collar
// ----------------------------------------------------------------

module rauma_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail,
  output logic        men_active
);

  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [5:0]  macro_bist_addr;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_bist_bm;
  logic        func_hold;

  // ---------------------------------------------------------------
  // BIST collar
  // ---------------------------------------------------------------

  rauma_bist_collar #(
    .ADDR_BITS (6)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .macro_bist_bm   (macro_bist_bm),
    .macro_dout      (dout),
    .func_hold       (func_hold),
    .bist_fail       (bist_fail)
  );

  // ---------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_active),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   (macro_bist_bm)
  );

  assign men_active = men & ~func_hold;

endmodule
