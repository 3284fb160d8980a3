// Inter-thread registers of the eight threads, with full and empty bits.
// Each entry is a clock-gated 32-bit register written through its thread's
// single write port. The owner lane reads with one port per operand, and the
// arbiter's consume and set-empty strobes update the state bits at the same
// edge as any write, always on different entries.
module lmem_itr
  import lmem_pkg::*;
#(
  parameter int ITR_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic [LANES-1:0]         rd_thread_bit,
  input  logic [OPERANDS*8-1:0]    rd_select,
  output logic [OPERANDS*32-1:0]   rd_data,

  // Strobes for entries at or above ITR_DEPTH are never set, and those
  // entries are not built.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              consume,
  input  logic [63:0]              set_empty,

  input  logic [THREADS-1:0]       wr_en,
  input  logic [THREADS*8-1:0]     wr_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [THREADS*32-1:0]    wr_data,

  output logic [63:0]              full,
  output logic [63:0]              full_next,
  output logic [63:0]              empty
);

  logic [31:0] value [THREADS][ITR_DEPTH];

  genvar thread;
  genvar index;
  generate
    for (thread = 0; thread < THREADS; thread++) begin : g_thread
      for (index = 0; index < 8; index++) begin : g_entry
        if (index < ITR_DEPTH) begin : g_used
          logic        write;
          logic        gated_clk;
          logic [31:0] data;
          logic        full_bit;
          logic        empty_bit;

          assign write = wr_en[thread] & wr_entry[8*thread + index];

          lmem_clock_gate u_gate (
            .clk      (clk),
            .enable   (write),
            .scan_en  (scan_en),
            .gated_clk(gated_clk)
          );

          always_ff @(posedge gated_clk) begin
            data <= wr_data[32*thread +: 32];
          end

          // state bits
          assign full_next[8*thread + index] = (full_bit & ~consume[8*thread + index]) | write;

          always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
              full_bit <= 1'b0;
              empty_bit <= 1'b0;
            end else begin
              full_bit <= full_next[8*thread + index];
              empty_bit <= (empty_bit | set_empty[8*thread + index]) & ~consume[8*thread + index];
            end
          end

          assign value[thread][index] = data;
          assign full[8*thread + index] = full_bit;
          assign empty[8*thread + index] = empty_bit;
        end else begin : g_absent
          assign full[8*thread + index] = 1'b0;
          assign full_next[8*thread + index] = 1'b0;
          assign empty[8*thread + index] = 1'b0;
        end
      end
    end
  endgenerate

  // owner read ports
  always_comb begin
    for (int op = 0; op < OPERANDS; op++) begin
      rd_data[32*op +: 32] = '0;
      for (int e = 0; e < ITR_DEPTH; e++) begin
        if (rd_select[8*op + e] & ~rd_thread_bit[op / 2]) begin
          rd_data[32*op +: 32] = rd_data[32*op +: 32] | value[op / 2][e];
        end
        if (rd_select[8*op + e] & rd_thread_bit[op / 2]) begin
          rd_data[32*op +: 32] = rd_data[32*op +: 32] | value[op / 2 + 4][e];
        end
      end
    end
  end

endmodule
