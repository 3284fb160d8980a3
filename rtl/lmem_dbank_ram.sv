// Data bank: 512 x 32 two-port macro, port A reads, port B writes
module lmem_dbank_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [8:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [8:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data
);

  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (rd_en),
    .A_WEN      (1'b0),
    .A_REN      (rd_en),
    .A_ADDR     (rd_addr),
    .A_DIN      ('0),
    .A_DLY      (1'b1),
    .A_DOUT     (rd_data),
    .A_BM       ('1),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_rd_en),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (bist_rd_en),
    .A_BIST_ADDR(bist_rd_addr),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('1),
    .B_CLK      (clk),
    .B_MEN      (wr_en),
    .B_WEN      (wr_en),
    .B_REN      (1'b0),
    .B_ADDR     (wr_addr),
    .B_DIN      (wr_data),
    .B_DLY      (1'b1),
    .B_DOUT     (),
    .B_BM       ('1),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_wr_en),
    .B_BIST_WEN (bist_wr_en),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(bist_wr_addr),
    .B_BIST_DIN (bist_wr_data),
    .B_BIST_BM  ('1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
