// Operand request registers and the read arbitration of the four lanes.
// The grant cycle looks only at registered flags, so each stall output is a few
// gates behind its flops. Whether two operands of different lanes need the same
// bank or mailbox, whether an operand will be refused, and whether a read still
// waits for an earlier writeback are all worked out at the edge where a request
// enters its register, and kept up to date at every later edge.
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

  input  logic [63:0]               itr_full_next,
  input  logic [LINKS-1:0]          mbx_nonempty_next,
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

  localparam int RESOURCES = DBANKS + LINKS;

  // arbitration state, operand 2*lane + (0 for a, 1 for b)
  logic [OPERANDS-1:0]                 need;
  logic [OPERANDS-1:0][RESOURCES-1:0]  resource;
  logic [OPERANDS-1:0][OPERANDS-1:0]   pair;
  logic [OPERANDS-1:0]                 starved;
  logic [LANES-1:0]                    behind;
  logic [LANES-1:0][LANES-1:0][1:0]    raw_count;
  logic [1:0]                          head;

  // datapath copies, kept apart from the arbitration flops
  logic [OPERANDS-1:0]                 is_data;
  logic [OPERANDS-1:0][2:0]            bank_number;
  logic [OPERANDS-1:0]                 is_link;
  logic [OPERANDS-1:0][1:0]            link_number;
  logic [OPERANDS-1:0][8:0]            row;
  logic [OPERANDS-1:0][7:0]            entry;
  logic [OPERANDS-1:0]                 decode_error;
  logic [LANES-1:0]                    thread_bit;
  logic [LANES-1:0]                    alias_b;

  logic [OPERANDS-1:0][RESOURCES-1:0]  in_resource;
  logic [OPERANDS-1:0]                 in_starved;
  logic [OPERANDS-1:0]                 held_starved;
  logic [OPERANDS-1:0][OPERANDS-1:0]   shared;
  logic [LANES-1:0]                    load;
  logic [LANES-1:0]                    request;
  logic [LANES-1:0]                    refuse_any;
  logic [LANES-1:0]                    refuse;
  logic [LANES-1:0]                    ready;
  logic [LANES-1:0]                    wait_write;
  logic [LANES-1:0]                    complete;
  logic [OPERANDS-1:0]                 refuse_operand;
  logic [OPERANDS-1:0]                 lose;
  logic [OPERANDS-1:0]                 data_grant;
  logic [OPERANDS-1:0]                 local_grant;
  logic [LANES-1:0][LANES-1:0]         ahead;
  logic [LANES-1:0][1:0]               distance;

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

  // operand pairs of different lanes
  // Each bit is stored once, for x < y, and is picked with the two load enables
  // as the last gate because those are the latest signals in the block.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair <= '0;
    end else begin
      for (int x = 0; x < OPERANDS; x++) begin
        for (int y = 0; y < OPERANDS; y++) begin
          if ((x < y) && (x / 2 != y / 2)) begin
            unique case ({load[x / 2], load[y / 2]})
              2'b11: pair[x][y] <= |(in_resource[x] & in_resource[y]);
              2'b10: pair[x][y] <= |(in_resource[x] & resource[y]);
              2'b01: pair[x][y] <= |(resource[x] & in_resource[y]);
              default: pair[x][y] <= pair[x][y];
            endcase
          end else begin
            pair[x][y] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < OPERANDS; x++) begin
      for (int y = 0; y < OPERANDS; y++) begin
        shared[x][y] = (x < y) ? pair[x][y] : pair[y][x];
      end
    end
  end

  // an operand loses to any operand of a lane ahead that still needs its resource
  always_comb begin
    for (int x = 0; x < OPERANDS; x++) begin
      lose[x] = 1'b0;
      for (int y = 0; y < OPERANDS; y++) begin
        if (x / 2 != y / 2) begin
          lose[x] = lose[x] | (ahead[x / 2][y / 2] & shared[x][y] & need[y]);
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lose[2 * i + 1] = lose[2 * i + 1] | (behind[i] & need[2 * i]);
    end
  end

  // refusal flags, next state
  // The flags follow the full bits and FIFO counts as they will be after this
  // edge, so the grant cycle reads one flop for each operand.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      starved <= '0;
    end else begin
      for (int x = 0; x < OPERANDS; x++) begin
        starved[x] <= load[x / 2] ? in_starved[x] : held_starved[x];
      end
    end
  end

  always_comb begin
    for (int x = 0; x < OPERANDS; x++) begin
      int owner;
      owner = x / 2 + 4 * int'(thread_bit[x / 2]);
      held_starved[x] = (|entry[x] & ~|(entry[x] & itr_full_next[8*owner +: 8])) | |(resource[x][DBANKS +: LINKS] & ~mbx_nonempty_next);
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
      logic [7:0]  owner_full_next;
      logic [1:0][7:0] in_entry;
      logic [1:0][LINKS-1:0] in_link;
      logic [LANES-1:0][1:0] count_init;
      logic        gated_clk;
      logic        in_error_a;
      logic        in_error_b;
      logic [1:0][RESOURCES-1:0] held_resource;
      logic [1:0]             held_is_data;
      logic [1:0][2:0]        held_bank_number;
      logic [1:0]             held_is_link;
      logic [1:0][1:0]        held_link_number;
      logic [1:0][8:0]        held_row;
      logic [1:0][7:0]        held_entry;
      logic [1:0]             held_error;
      logic                   held_thread;
      logic                   held_alias;
      logic                   held_behind;

      assign in_addr_a = op_addr_a[13*lane +: 13];
      assign in_addr_b = op_addr_b[13*lane +: 13];
      assign in_alias = op_valid_a[lane] & op_valid_b[lane] & (target(in_addr_a) == target(in_addr_b));
      assign owner = {op_thread[lane], 2'(lane)};

      // only the owner reads its inter-thread registers
      assign in_error_a = in_addr_a[12] & ~((in_addr_a[5:3] == owner) & itr_hit(in_addr_a, ITR_DEPTH)) & ~|mailbox_link(in_addr_a);
      assign in_error_b = in_addr_b[12] & ~((in_addr_b[5:3] == owner) & itr_hit(in_addr_b, ITR_DEPTH)) & ~|mailbox_link(in_addr_b);

      // input decode
      assign in_entry[0] = (in_addr_a[5:3] == owner) ? itr_entry(in_addr_a, ITR_DEPTH) : 8'd0;
      assign in_entry[1] = (in_addr_b[5:3] == owner) ? itr_entry(in_addr_b, ITR_DEPTH) : 8'd0;
      assign in_link[0] = mailbox_link(in_addr_a);
      assign in_link[1] = mailbox_link(in_addr_b);
      assign in_resource[OP_A] = {in_link[0], data_bank(in_addr_a)};
      assign in_resource[OP_B] = {in_link[1], data_bank(in_addr_b)};

      assign owner_full_next = op_thread[lane] ? itr_full_next[8*(lane+4) +: 8] : itr_full_next[8*lane +: 8];
      assign in_starved[OP_A] = (|in_entry[0] & ~|(in_entry[0] & owner_full_next)) | |(in_link[0] & ~mbx_nonempty_next);
      assign in_starved[OP_B] = (|in_entry[1] & ~|(in_entry[1] & owner_full_next)) | |(in_link[1] & ~mbx_nonempty_next);

      // request register
      lmem_clock_gate u_gate (
        .clk      (clk),
        .enable   (load[lane]),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        held_resource <= {in_resource[OP_B], in_resource[OP_A]};
        held_behind <= |(data_bank(in_addr_a) & data_bank(in_addr_b));
        held_is_data <= {~in_addr_b[12], ~in_addr_a[12]};
        held_bank_number <= {in_addr_b[10:9], in_addr_b[0], in_addr_a[10:9], in_addr_a[0]};
        held_is_link <= {|in_link[1], |in_link[0]};
        held_link_number <= {in_addr_b[1:0], in_addr_a[1:0]};
        held_row <= {data_row(in_addr_b), data_row(in_addr_a)};
        held_entry <= in_entry;
        held_error <= {in_error_b, in_error_a};
        held_thread <= op_thread[lane];
        held_alias <= in_alias;
      end

      assign resource[OP_A] = held_resource[0];
      assign resource[OP_B] = held_resource[1];
      assign behind[lane] = held_behind;
      assign is_data[OP_A] = held_is_data[0];
      assign is_data[OP_B] = held_is_data[1];
      assign bank_number[OP_A] = held_bank_number[0];
      assign bank_number[OP_B] = held_bank_number[1];
      assign is_link[OP_A] = held_is_link[0];
      assign is_link[OP_B] = held_is_link[1];
      assign link_number[OP_A] = held_link_number[0];
      assign link_number[OP_B] = held_link_number[1];
      assign row[OP_A] = held_row[0];
      assign row[OP_B] = held_row[1];
      assign entry[OP_A] = held_entry[0];
      assign entry[OP_B] = held_entry[1];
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

      // A count falls at the edge after its write is granted, so the read
      // goes one cycle later and the write grant stays out of the stall path.
      assign wait_write[lane] = |raw_count[lane];

      // refusal from registered state
      assign refuse_operand[OP_A] = need[OP_A] & (starved[OP_A] | |(resource[OP_A][DBANKS +: LINKS] & ~link_enable));
      assign refuse_operand[OP_B] = need[OP_B] & (starved[OP_B] | |(resource[OP_B][DBANKS +: LINKS] & ~link_enable));

      assign request[lane] = need[OP_A] | need[OP_B];
      assign refuse_any[lane] = refuse_operand[OP_A] | refuse_operand[OP_B];
      assign refuse[lane] = open & refuse_any[lane];

      // grants
      assign ready[lane] = ~refuse_any[lane] & ~wait_write[lane] & ~(need[OP_A] & lose[OP_A]) & ~(need[OP_B] & lose[OP_B]);
      assign complete[lane] = open & request[lane] & ready[lane];

      for (genvar side = 0; side < 2; side++) begin : g_side
        localparam int OP = 2 * lane + side;
        assign data_grant[OP] = open & need[OP] & is_data[OP] & ~lose[OP] & ~refuse[lane] & ~wait_write[lane];
        assign local_grant[OP] = complete[lane] & need[OP] & ~is_data[OP];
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
      assign op_stall[lane] = ~open | (request[lane] & ~ready[lane]);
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

  // bank commands and return tags from the datapath copies
  always_comb begin
    for (int op = 0; op < OPERANDS; op++) begin
      rd_row[9*op +: 9] = row[op];
      ret_bank[DBANKS*op +: DBANKS] = is_data[op] ? (DBANKS'(1) << bank_number[op]) : '0;
      ret_itr[op] = |entry[op];
      ret_link[LINKS*op +: LINKS] = is_link[op] ? (LINKS'(1) << link_number[op]) : '0;
      itr_select[8*op +: 8] = entry[op];
      for (int k = 0; k < DBANKS; k++) begin
        rd_grant[OPERANDS*k + op] = data_grant[op] & (bank_number[op] == 3'(k));
      end
    end
  end

  // inter-thread side effects
  always_comb begin
    itr_consume = '0;
    itr_set_empty = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int side = 0; side < 2; side++) begin
        int op;
        op = 2 * (thread % LANES) + side;
        if (thread_bit[thread % LANES] == 1'(thread / LANES)) begin
          if (local_grant[op]) begin
            itr_consume[8*thread +: 8] = itr_consume[8*thread +: 8] | entry[op];
          end
          if (refuse[thread % LANES] & need[op] & starved[op]) begin
            itr_set_empty[8*thread +: 8] = itr_set_empty[8*thread +: 8] | entry[op];
          end
        end
      end
    end
  end

  // mailbox pops and errors
  always_comb begin
    mbx_pop = '0;
    err_link = '0;
    err_op_decode = 1'b0;
    for (int op = 0; op < OPERANDS; op++) begin
      if (local_grant[op] & is_link[op]) begin
        mbx_pop = mbx_pop | (LINKS'(1) << link_number[op]);
      end
      if (local_grant[op]) begin
        err_op_decode = err_op_decode | decode_error[op];
      end
      if (refuse[op / 2] & need[op]) begin
        err_link = err_link | (resource[op][DBANKS +: LINKS] & ~link_enable);
      end
    end
  end

endmodule
