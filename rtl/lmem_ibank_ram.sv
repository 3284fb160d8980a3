// Instruction bank: 256 x 48 single-port macro
module lmem_ibank_ram (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_wr_data
);

  logic rd_en;
  logic bist_rd_en;

  assign rd_en = en & ~wr_en;
  assign bist_rd_en = bist_men & ~bist_wen;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (en),
    .A_WEN      (wr_en),
    .A_REN      (rd_en),
    .A_ADDR     (addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (rd_data),
    .A_BM       ('1),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_rd_en),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wr_data),
    .A_BIST_BM  ('1)
  );

endmodule
