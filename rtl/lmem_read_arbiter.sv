// Operand request registers and the read arbitration of the four lanes.
// Each lane's request is decoded once as it enters its register, into one-hot
// bank, link and entry vectors, so the grant cycle only masks and ORs them.
// Lanes are ordered from a rotating head, and an operand wins its bank or link
// unless a lane ahead still needs that resource. A read that must wait for an
// earlier writeback keeps one small counter per writeback lane, loaded with
// the request from compares made at the input.
module lmem_read_arbiter
  import lmem_pkg::*;
#(
  parameter int ITR_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      open,

  input  logic [LANES-1:0]          op_valid_a,
  input  logic [LANES-1:0]          op_valid_b,
  input  logic [LANES-1:0]          op_thread,
  input  logic [LANES*13-1:0]       op_addr_a,
  input  logic [LANES*13-1:0]       op_addr_b,
  output logic [LANES-1:0]          op_stall,
  output logic [LANES-1:0]          op_blocked,

  input  logic [LANES-1:0]          wb_in_valid,
  input  logic [LANES*13-1:0]       wb_in_addr,
  input  logic [LANES-1:0]          wb_reg_valid,
  input  logic [LANES*13-1:0]       wb_reg_addr,
  input  logic [LANES-1:0]          wb_stall,
  input  logic [LANES-1:0]          wb_refuse,
  input  logic [LANES-1:0]          wb_grant,

  input  logic [63:0]               itr_full,
  input  logic [LINKS-1:0]          mbx_nonempty,
  input  logic [LINKS-1:0]          link_enable,

  output logic [OPERANDS*9-1:0]     rd_row,
  output logic [DBANKS*OPERANDS-1:0] rd_grant,

  output logic [LANES-1:0]          itr_thread_bit,
  output logic [OPERANDS*8-1:0]     itr_select,
  output logic [63:0]               itr_consume,
  output logic [63:0]               itr_set_empty,

  output logic [LINKS-1:0]          mbx_pop,

  output logic [OPERANDS-1:0]       ret_grant,
  output logic [DBANKS*OPERANDS-1:0] ret_bank,
  output logic [OPERANDS-1:0]       ret_itr,
  output logic [LINKS*OPERANDS-1:0] ret_link,
  output logic [LANES-1:0]          ret_complete,

  output logic                      err_op_decode,
  output logic [LINKS-1:0]          err_link
);

  // registered request, operand 2*lane + (0 for a, 1 for b)
  logic [OPERANDS-1:0]               need;
  logic [OPERANDS-1:0][DBANKS-1:0]   bank;
  logic [OPERANDS-1:0][8:0]          row;
  logic [OPERANDS-1:0][7:0]          entry;
  logic [OPERANDS-1:0][LINKS-1:0]    link;
  logic [OPERANDS-1:0]               decode_error;
  logic [LANES-1:0]                  thread_bit;
  logic [LANES-1:0]                  alias_b;
  logic [LANES-1:0][LANES-1:0][1:0]  raw_count;
  logic [1:0]                        head;

  logic [LANES-1:0]                  load;
  logic [LANES-1:0]                  request;
  logic [LANES-1:0]                  refuse;
  logic [LANES-1:0]                  wait_write;
  logic [LANES-1:0]                  complete;
  logic [OPERANDS-1:0]               data_grant;
  logic [OPERANDS-1:0]               local_grant;
  logic [OPERANDS-1:0]               win;
  logic [OPERANDS-1:0]               entry_full;
  logic [LANES-1:0][DBANKS+LINKS-1:0] lane_need;
  logic [LANES-1:0][DBANKS+LINKS-1:0] ahead_need;
  logic [LANES-1:0][LANES-1:0]       ahead;
  logic [LANES-1:0][1:0]             distance;

  // lane order from the head
  // The distance must stay unsigned. A signed 2-bit distance sorts lanes two
  // and three places past the head in front of it.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      distance[i] = 2'(i) - head;
    end
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        ahead[i][j] = distance[j] < distance[i];
      end
    end
  end

  // resources still needed by each lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_need[i] = '0;
      for (int side = 0; side < 2; side++) begin
        if (need[2*i+side]) begin
          lane_need[i] = lane_need[i] | {link[2*i+side], bank[2*i+side]};
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ahead_need[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (ahead[i][j]) begin
          ahead_need[i] = ahead_need[i] | lane_need[j];
        end
      end
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int OP_A = 2 * lane;
      localparam int OP_B = 2 * lane + 1;

      logic [12:0] in_addr_a;
      logic [12:0] in_addr_b;
      logic        in_alias;
      logic [2:0]  owner;
      logic [7:0]  owner_full;
      logic        refuse_itr;
      logic        refuse_link_off;
      logic        refuse_empty;
      logic [LANES-1:0][1:0] count_init;
      logic        gated_clk;
      logic        in_error_a;
      logic        in_error_b;
      logic [1:0][DBANKS-1:0] held_bank;
      logic [1:0][8:0]        held_row;
      logic [1:0][7:0]        held_entry;
      logic [1:0][LINKS-1:0]  held_link;
      logic [1:0]             held_error;
      logic                   held_thread;
      logic                   held_alias;

      assign in_addr_a = op_addr_a[13*lane +: 13];
      assign in_addr_b = op_addr_b[13*lane +: 13];
      assign in_alias = op_valid_a[lane] & op_valid_b[lane] & (target(in_addr_a) == target(in_addr_b));
      assign owner = {op_thread[lane], 2'(lane)};

      // only the owner reads its inter-thread registers
      assign in_error_a = in_addr_a[12] & ~((in_addr_a[5:3] == owner) & itr_hit(in_addr_a, ITR_DEPTH)) & ~|mailbox_link(in_addr_a);
      assign in_error_b = in_addr_b[12] & ~((in_addr_b[5:3] == owner) & itr_hit(in_addr_b, ITR_DEPTH)) & ~|mailbox_link(in_addr_b);

      // request register
      lmem_clock_gate u_gate (
        .clk      (clk),
        .enable   (load[lane]),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        held_bank <= {data_bank(in_addr_b), data_bank(in_addr_a)};
        held_row <= {data_row(in_addr_b), data_row(in_addr_a)};
        held_entry <= {(in_addr_b[5:3] == owner) ? itr_entry(in_addr_b, ITR_DEPTH) : 8'd0, (in_addr_a[5:3] == owner) ? itr_entry(in_addr_a, ITR_DEPTH) : 8'd0};
        held_link <= {mailbox_link(in_addr_b), mailbox_link(in_addr_a)};
        held_error <= {in_error_b, in_error_a};
        held_thread <= op_thread[lane];
        held_alias <= in_alias;
      end

      assign bank[OP_A] = held_bank[0];
      assign bank[OP_B] = held_bank[1];
      assign row[OP_A] = held_row[0];
      assign row[OP_B] = held_row[1];
      assign entry[OP_A] = held_entry[0];
      assign entry[OP_B] = held_entry[1];
      assign link[OP_A] = held_link[0];
      assign link[OP_B] = held_link[1];
      assign decode_error[OP_A] = held_error[0];
      assign decode_error[OP_B] = held_error[1];
      assign thread_bit[lane] = held_thread;
      assign alias_b[lane] = held_alias;

      // read after write, compares made on the way in
      // A write on lane j's inputs while lane j stalls is held behind the
      // write in its register, so the read must see two grants on lane j.
      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          logic [12:0] presented_addr;
          logic [12:0] reg_addr;
          logic        presented_match;
          logic        reg_match;
          presented_addr = wb_in_addr[13*j +: 13];
          reg_addr = wb_reg_addr[13*j +: 13];
          presented_match = wb_in_valid[j] & ~presented_addr[12] & ((op_valid_a[lane] & (in_addr_a == presented_addr)) | (op_valid_b[lane] & (in_addr_b == presented_addr)));
          reg_match = wb_reg_valid[j] & ~reg_addr[12] & ((op_valid_a[lane] & (in_addr_a == reg_addr)) | (op_valid_b[lane] & (in_addr_b == reg_addr)));
          if (presented_match) begin
            count_init[j] = wb_stall[j] ? 2'd2 : 2'd1;
          end else if (wb_stall[j] & ~wb_refuse[j] & reg_match) begin
            count_init[j] = 2'd1;
          end else begin
            count_init[j] = 2'd0;
          end
        end
      end

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          raw_count[lane] <= '0;
        end else begin
          for (int j = 0; j < LANES; j++) begin
            if (load[lane]) begin
              raw_count[lane][j] <= count_init[j];
            end else if ((raw_count[lane][j] == 2'd2) & ~wb_stall[j]) begin
              raw_count[lane][j] <= 2'd1;
            end else if ((raw_count[lane][j] == 2'd1) & (wb_grant[j] | wb_refuse[j] | ~wb_reg_valid[j])) begin
              raw_count[lane][j] <= 2'd0;
            end
          end
        end
      end

      always_comb begin
        wait_write[lane] = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if ((raw_count[lane][j] == 2'd2) | ((raw_count[lane][j] == 2'd1) & ~wb_grant[j])) begin
            wait_write[lane] = 1'b1;
          end
        end
      end

      // refusal from registered state
      assign owner_full = thread_bit[lane] ? itr_full[8*(lane+4) +: 8] : itr_full[8*lane +: 8];
      assign entry_full[OP_A] = |(entry[OP_A] & owner_full);
      assign entry_full[OP_B] = |(entry[OP_B] & owner_full);

      assign refuse_itr = (need[OP_A] & |entry[OP_A] & ~entry_full[OP_A]) | (need[OP_B] & |entry[OP_B] & ~entry_full[OP_B]);
      assign refuse_link_off = (need[OP_A] & |(link[OP_A] & ~link_enable)) | (need[OP_B] & |(link[OP_B] & ~link_enable));
      assign refuse_empty = (need[OP_A] & |(link[OP_A] & ~mbx_nonempty)) | (need[OP_B] & |(link[OP_B] & ~mbx_nonempty));

      assign request[lane] = need[OP_A] | need[OP_B];
      assign refuse[lane] = open & request[lane] & (refuse_itr | refuse_link_off | refuse_empty);

      // grants
      // operand b waits behind a on one bank
      assign win[OP_A] = ~|({link[OP_A], bank[OP_A]} & ahead_need[lane]);
      assign win[OP_B] = ~|({link[OP_B], bank[OP_B]} & (ahead_need[lane] | {{LINKS{1'b0}}, bank[OP_A] & {DBANKS{need[OP_A]}}}));

      assign complete[lane] = open & request[lane] & ~refuse[lane] & ~wait_write[lane] & (~need[OP_A] | win[OP_A]) & (~need[OP_B] | win[OP_B]);

      for (genvar side = 0; side < 2; side++) begin : g_side
        localparam int OP = 2 * lane + side;
        assign data_grant[OP] = open & need[OP] & |bank[OP] & win[OP] & ~refuse[lane] & ~wait_write[lane];
        assign local_grant[OP] = complete[lane] & need[OP] & ~|bank[OP];
      end

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          need[OP_A] <= 1'b0;
          need[OP_B] <= 1'b0;
        end else if (load[lane]) begin
          need[OP_A] <= op_valid_a[lane];
          need[OP_B] <= op_valid_b[lane] & ~in_alias;
        end else if (refuse[lane]) begin
          need[OP_A] <= 1'b0;
          need[OP_B] <= 1'b0;
        end else begin
          need[OP_A] <= need[OP_A] & ~data_grant[OP_A];
          need[OP_B] <= need[OP_B] & ~data_grant[OP_B];
        end
      end

      // lane outputs
      assign op_stall[lane] = ~open | (request[lane] & ~complete[lane]);
      assign op_blocked[lane] = refuse[lane];
      assign load[lane] = ~op_stall[lane];

      // return tags, an alias b follows a
      assign ret_grant[OP_A] = data_grant[OP_A] | local_grant[OP_A];
      assign ret_grant[OP_B] = data_grant[OP_B] | local_grant[OP_B] | (alias_b[lane] & ret_grant[OP_A]);
      assign ret_complete[lane] = complete[lane];
      assign itr_thread_bit[lane] = thread_bit[lane];
    end
  endgenerate

  // rotating head
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
    end else if (~request[head] | complete[head] | refuse[head]) begin
      head <= head + 2'd1;
    end
  end

  // bank commands, rows go straight from the request registers
  always_comb begin
    for (int op = 0; op < OPERANDS; op++) begin
      rd_row[9*op +: 9] = row[op];
      ret_bank[DBANKS*op +: DBANKS] = bank[op];
      ret_itr[op] = |entry[op];
      ret_link[LINKS*op +: LINKS] = link[op];
      itr_select[8*op +: 8] = entry[op];
      for (int k = 0; k < DBANKS; k++) begin
        rd_grant[OPERANDS*k + op] = data_grant[op] & bank[op][k];
      end
    end
  end

  // inter-thread side effects
  always_comb begin
    itr_consume = '0;
    itr_set_empty = '0;
    for (int op = 0; op < OPERANDS; op++) begin
      int thread;
      thread = op / 2 + 4 * int'(thread_bit[op / 2]);
      if (local_grant[op]) begin
        itr_consume[8*thread +: 8] = itr_consume[8*thread +: 8] | entry[op];
      end
      if (refuse[op / 2] & need[op] & ~entry_full[op]) begin
        itr_set_empty[8*thread +: 8] = itr_set_empty[8*thread +: 8] | entry[op];
      end
    end
  end

  // mailbox pops and errors
  always_comb begin
    mbx_pop = '0;
    err_link = '0;
    err_op_decode = 1'b0;
    for (int op = 0; op < OPERANDS; op++) begin
      if (local_grant[op]) begin
        mbx_pop = mbx_pop | link[op];
        err_op_decode = err_op_decode | decode_error[op];
      end
      if (refuse[op / 2] & need[op]) begin
        err_link = err_link | (link[op] & ~link_enable);
      end
    end
  end

endmodule
