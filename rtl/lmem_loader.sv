// Two-entry loader buffer and its turn with the writebacks and fetches.
// The head entry writes its data or instruction bank when that bank is free.
// When it meets a writeback or a fetch on the same bank, one turn flag decides,
// and every meeting flips it so that the loser of one meeting wins the next.
module lmem_loader
  import lmem_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                open,

  input  logic                ldr_valid,
  output logic                ldr_ready,
  input  logic                ldr_ibank,
  input  logic [11:0]         ldr_addr,
  input  logic [47:0]         ldr_data,
  output logic                idle,

  input  logic                wb_meet,
  input  logic [LANES-1:0]    fetch_need,
  output logic                turn,
  output logic [DBANKS-1:0]   head_dbank_next,
  output logic [LANES-1:0]    fetch_take,

  output logic [DBANKS-1:0]   dbank_grant,
  output logic [LANES-1:0]    ibank_grant,
  output logic [8:0]          row,
  output logic [47:0]         data
);

  logic [1:0]             valid;
  logic [1:0][DBANKS-1:0] dbank;
  logic [1:0][LANES-1:0]  ibank;
  logic [1:0][8:0]        entry_row;
  logic [1:0][47:0]       entry_data;
  logic                   head;
  logic                   tail;
  logic                   room;
  logic                   push;
  logic                   grant;
  logic                   meet;
  logic [1:0]             occupancy_next;
  logic [DBANKS-1:0]      in_dbank;
  logic [LANES-1:0]       in_ibank;
  logic [LANES-1:0]       head_ibank;
  logic [LANES-1:0]       head_ibank_next;

  assign ldr_ready = room & open;
  assign push = ldr_valid & ldr_ready;

  assign in_dbank = ldr_ibank ? '0 : data_bank({1'b0, ldr_addr});
  assign in_ibank = ldr_ibank ? (LANES'(1) << ldr_addr[10:9]) : '0;

  // buffer entries
  genvar index;
  generate
    for (index = 0; index < 2; index++) begin : g_entry
      logic              gated_clk;
      logic [DBANKS-1:0] held_dbank;
      logic [LANES-1:0]  held_ibank;
      logic [8:0]        held_row;
      logic [47:0]       held_data;

      lmem_clock_gate u_gate (
        .clk      (clk),
        .enable   (push & (tail == 1'(index))),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      // Instruction rows use pc bits 6:0, data rows the word address.
      always_ff @(posedge gated_clk) begin
        held_dbank <= in_dbank;
        held_ibank <= in_ibank;
        held_row <= ldr_ibank ? {1'b0, ldr_addr[11], ldr_addr[6:0]} : data_row({1'b0, ldr_addr});
        held_data <= ldr_data;
      end

      assign dbank[index] = held_dbank;
      assign ibank[index] = held_ibank;
      assign entry_row[index] = held_row;
      assign entry_data[index] = held_data;
    end
  endgenerate

  // grant and turn
  assign meet = wb_meet | |(head_ibank & fetch_need);
  assign grant = open & valid[head] & (~meet | turn);

  assign occupancy_next = {1'b0, valid[0]} + {1'b0, valid[1]} + {1'b0, push} - {1'b0, grant};

  assign dbank_grant = grant ? dbank[head] : '0;
  assign ibank_grant = grant ? ibank[head] : '0;
  assign row = entry_row[head];
  assign data = entry_data[head];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      room <= 1'b0;
      turn <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push & (tail == 1'(e))) begin
          valid[e] <= 1'b1;
        end else if (grant & (head == 1'(e))) begin
          valid[e] <= 1'b0;
        end
      end
      if (push) begin
        tail <= ~tail;
      end
      if (grant) begin
        head <= ~head;
      end
      if (open & valid[head] & meet) begin
        turn <= ~turn;
      end
      room <= (occupancy_next != 2'd2);
    end
  end

  assign idle = ~|valid;

  // head banks for the arbiters
  // Both are zero while the head entry is empty. The write router registers its
  // own compare against the data bank, and the binary head above steers only
  // the row and data.
  always_comb begin
    logic       head_after;
    logic [1:0] valid_after;
    head_after = head ^ grant;
    for (int e = 0; e < 2; e++) begin
      valid_after[e] = (push & (tail == 1'(e))) | (valid[e] & ~(grant & (head == 1'(e))));
    end
    if (!valid_after[head_after]) begin
      head_dbank_next = '0;
      head_ibank_next = '0;
    end else if (push & (tail == head_after)) begin
      head_dbank_next = in_dbank;
      head_ibank_next = in_ibank;
    end else begin
      head_dbank_next = dbank[head_after];
      head_ibank_next = ibank[head_after];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_ibank <= '0;
    end else begin
      head_ibank <= head_ibank_next;
    end
  end

  assign fetch_take = head_ibank & {LANES{turn}};

endmodule
