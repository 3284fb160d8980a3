// Command, capture and BIST registers beside one data macro.
// The arbiters send one-hot grants and the lanes send their rows and data
// directly, so this port builds its own read and write commands. A read and a
// write of one row in one command cycle make the macro's read undefined, so we
// carry the written word down two stages and return it instead of the capture.
// The capture register takes the macro output with no logic in front of it.
module lmem_bank_port
  import lmem_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic [OPERANDS-1:0]     rd_grant,
  input  logic [OPERANDS*9-1:0]   rd_row,

  input  logic [LANES-1:0]        wb_grant,
  input  logic [LANES*9-1:0]      wb_row,
  input  logic [LANES*32-1:0]     wb_data,
  input  logic                    ldr_grant,
  input  logic [8:0]              ldr_row,
  input  logic [31:0]             ldr_data,

  output logic [31:0]             rd_data,

  input  logic                    bist_active,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [8:0]              bist_addr,
  input  logic                    bist_data,
  output logic                    bist_error
);

  logic        rd_valid;
  logic [8:0]  rd_addr;
  logic        wr_valid;
  logic [8:0]  wr_addr;
  logic [31:0] wr_word;
  logic        read_next;
  logic        write_next;
  logic [8:0]  rd_addr_next;
  logic [8:0]  wr_addr_next;
  logic [31:0] wr_word_next;
  logic        rd_clk;
  logic        wr_clk;

  // command muxes
  always_comb begin
    rd_addr_next = '0;
    for (int op = 0; op < OPERANDS; op++) begin
      if (rd_grant[op]) begin
        rd_addr_next = rd_addr_next | rd_row[9*op +: 9];
      end
    end
  end

  always_comb begin
    wr_addr_next = ldr_grant ? ldr_row : '0;
    wr_word_next = ldr_grant ? ldr_data : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_grant[lane]) begin
        wr_addr_next = wr_addr_next | wb_row[9*lane +: 9];
        wr_word_next = wr_word_next | wb_data[32*lane +: 32];
      end
    end
  end

  assign read_next = |rd_grant;
  assign write_next = |wb_grant | ldr_grant;

  // command registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      rd_valid <= read_next;
      wr_valid <= write_next;
    end
  end

  lmem_clock_gate u_rd_gate (
    .clk      (clk),
    .enable   (read_next),
    .scan_en  (scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_addr <= rd_addr_next;
  end

  lmem_clock_gate u_wr_gate (
    .clk      (clk),
    .enable   (write_next),
    .scan_en  (scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_addr <= wr_addr_next;
    wr_word <= wr_word_next;
  end

  // BIST stage
  logic       stage_active;
  logic       stage_read;
  logic       stage_write;
  logic [8:0] stage_addr;
  logic       stage_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_active <= 1'b0;
      stage_read <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_active <= bist_active;
      stage_read <= bist_active & bist_read;
      stage_write <= bist_active & bist_write;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= bist_addr;
    stage_data <= bist_data;
  end

  // macro
  logic [31:0] macro_dout;

  lmem_dbank_ram u_ram (
    .clk         (clk),
    .rd_en       (rd_valid),
    .rd_addr     (rd_addr),
    .rd_data     (macro_dout),
    .wr_en       (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_word),
    .bist_en     (stage_active),
    .bist_rd_en  (stage_read),
    .bist_rd_addr(stage_addr),
    .bist_wr_en  (stage_write),
    .bist_wr_addr(stage_addr),
    .bist_wr_data({32{stage_data}})
  );

  // forwarding of a same-row write
  logic        hit1;
  logic        hit2;
  logic [31:0] forward1;
  logic [31:0] forward2;
  logic        hit_clk;
  logic        forward_clk;
  logic        sampled;
  logic        check1;
  logic        check2;
  logic        expect1;
  logic        expect2;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit1 <= 1'b0;
      hit2 <= 1'b0;
      sampled <= 1'b0;
      check1 <= 1'b0;
      check2 <= 1'b0;
    end else begin
      hit1 <= rd_valid & wr_valid & (rd_addr == wr_addr);
      hit2 <= hit1;
      sampled <= rd_valid;
      check1 <= stage_read;
      check2 <= check1;
    end
  end

  lmem_clock_gate u_hit_gate (
    .clk      (clk),
    .enable   (rd_valid & wr_valid),
    .scan_en  (scan_en),
    .gated_clk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    forward1 <= wr_word;
  end

  lmem_clock_gate u_forward_gate (
    .clk      (clk),
    .enable   (hit1),
    .scan_en  (scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward2 <= forward1;
  end

  // capture register, DOUT straight in
  logic [31:0] capture;
  logic        capture_clk;

  lmem_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (sampled | check1),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= macro_dout;
  end

  assign rd_data = hit2 ? forward2 : capture;

  // BIST compare
  always_ff @(posedge clk) begin
    expect1 <= stage_data;
    expect2 <= expect1;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= check2 & (capture != {32{expect2}});
    end
  end

endmodule
