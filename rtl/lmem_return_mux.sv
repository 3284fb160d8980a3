// Return path of the eight operands to the west band.
// A tag for each granted operand (bank number, or local data) and a
// completion flag for each lane travel three stages, in step with the bank
// pipeline. Inter-thread and mailbox words are read in the grant cycle and
// go through three registers of their own, so every operand reaches its
// return register four edges after its grant.
module lmem_return_mux
  import lmem_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        port_open,

  input  logic [OPERANDS-1:0]         grant,
  input  logic [DBANKS*OPERANDS-1:0]  grant_bank,
  input  logic [OPERANDS-1:0]         grant_itr,
  input  logic [LINKS*OPERANDS-1:0]   grant_link,
  input  logic [LANES-1:0]            complete,

  input  logic [OPERANDS*32-1:0]      itr_data,
  input  logic [LINKS*32-1:0]         mbx_head,
  input  logic [DBANKS*32-1:0]        bank_data,

  output logic [LANES-1:0]            rvalid,
  output logic [LANES*32-1:0]         rdata_a,
  output logic [LANES*32-1:0]         rdata_b
);

  // completion flags
  logic [2:0][LANES-1:0] done;
  logic [LANES-1:0]      rvalid_reg;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done <= '0;
      rvalid_reg <= '0;
    end else begin
      done[0] <= complete;
      done[1] <= done[0];
      done[2] <= done[1];
      rvalid_reg <= done[2];
    end
  end

  assign rvalid = rvalid_reg & {LANES{port_open}};

  genvar op;
  generate
    for (op = 0; op < OPERANDS; op++) begin : g_operand
      logic [DBANKS-1:0] bank;
      logic              is_local;
      logic [31:0]       local_word;
      logic [2:0]        tag_valid;
      logic [2:0]        tag_local;
      logic [2:0][2:0]   tag_bank;
      logic [DBANKS-1:0] source;
      logic [31:0]       word;
      logic [31:0]       data;
      logic              return_clk;

      assign bank = grant_bank[DBANKS*op +: DBANKS];
      assign is_local = ~|bank;

      // local word in the grant cycle, zero for a decode error
      always_comb begin
        local_word = grant_itr[op] ? itr_data[32*op +: 32] : '0;
        for (int l = 0; l < LINKS; l++) begin
          if (grant_link[LINKS*op + l]) begin
            local_word = local_word | mbx_head[32*l +: 32];
          end
        end
      end

      // tags
      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          tag_valid <= '0;
        end else begin
          tag_valid <= {tag_valid[1:0], grant[op]};
        end
      end

      always_ff @(posedge clk) begin
        tag_local <= {tag_local[1:0], is_local};
        tag_bank[0] <= {|bank[7:4], |(bank[7:6] | bank[3:2]), |(bank & 8'b1010_1010)};
        tag_bank[1] <= tag_bank[0];
        tag_bank[2] <= tag_bank[1];
      end

      // local data stages
      logic        first_clk;
      logic        middle_clk;
      logic        last_clk;
      logic [31:0] local_first;
      logic [31:0] local_middle;
      logic [31:0] local_last;

      lmem_clock_gate u_first_gate (
        .clk      (clk),
        .enable   (grant[op] & is_local),
        .scan_en  (scan_en),
        .gated_clk(first_clk)
      );

      always_ff @(posedge first_clk) begin
        local_first <= local_word;
      end

      lmem_clock_gate u_middle_gate (
        .clk      (clk),
        .enable   (tag_valid[0] & tag_local[0]),
        .scan_en  (scan_en),
        .gated_clk(middle_clk)
      );

      always_ff @(posedge middle_clk) begin
        local_middle <= local_first;
      end

      lmem_clock_gate u_last_gate (
        .clk      (clk),
        .enable   (tag_valid[1] & tag_local[1]),
        .scan_en  (scan_en),
        .gated_clk(last_clk)
      );

      always_ff @(posedge last_clk) begin
        local_last <= local_middle;
      end

      // return register
      assign source = tag_local[2] ? '0 : (DBANKS'(1) << tag_bank[2]);

      always_comb begin
        word = tag_local[2] ? local_last : '0;
        for (int k = 0; k < DBANKS; k++) begin
          if (source[k]) begin
            word = word | bank_data[32*k +: 32];
          end
        end
      end

      lmem_clock_gate u_return_gate (
        .clk      (clk),
        .enable   (tag_valid[2]),
        .scan_en  (scan_en),
        .gated_clk(return_clk)
      );

      always_ff @(posedge return_clk) begin
        data <= word;
      end

      if (op % 2 == 0) begin : g_a
        assign rdata_a[32*(op/2) +: 32] = data;
      end else begin : g_b
        assign rdata_b[32*(op/2) +: 32] = data;
      end
    end
  endgenerate

endmodule
