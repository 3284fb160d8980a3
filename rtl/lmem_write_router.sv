// Writeback registers of the four lanes and their routing to the data banks,
// the inter-thread write ports and the outbound link registers.
// Lanes are ordered from a rotating head of their own, and a writeback wins
// unless a lane ahead needs the same resource or the loader takes the bank
// this cycle. As in the read arbiter, the grant cycle reads only registered
// pair and refusal flags, which are worked out as the writebacks come in.
module lmem_write_router
  import lmem_pkg::*;
#(
  parameter int ITR_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       open,

  input  logic [LANES-1:0]           wb_valid,
  input  logic [LANES*13-1:0]        wb_addr,
  input  logic [LANES*32-1:0]        wb_data,
  output logic [LANES-1:0]           wb_stall,
  output logic [LANES-1:0]           wb_blocked,

  output logic [LANES-1:0]           reg_valid,
  output logic [LANES*13-1:0]        reg_addr,
  output logic [LANES-1:0]           grant,
  output logic [LANES-1:0]           refuse,

  input  logic [63:0]                itr_full_next,
  input  logic [LINKS-1:0]           out_full,
  input  logic [LINKS-1:0]           link_enable,

  input  logic [DBANKS-1:0]          ldr_bank_next,
  input  logic                       ldr_turn,
  output logic                       ldr_meet,

  output logic [DBANKS*LANES-1:0]    bank_grant,
  output logic [LANES*9-1:0]         wr_row,
  output logic [LANES*32-1:0]        wr_data,

  output logic [THREADS-1:0]         itr_wr_en,
  output logic [THREADS*8-1:0]       itr_wr_entry,
  output logic [THREADS*32-1:0]      itr_wr_data,

  output logic [LINKS-1:0]           out_load,
  output logic [LINKS*32-1:0]        out_data,

  output logic                       err_wb_decode,
  output logic [LINKS-1:0]           err_link
);

  localparam int RESOURCES = DBANKS + THREADS + LINKS;

  // arbitration state
  logic [LANES-1:0]                 valid;
  logic [LANES-1:0][RESOURCES-1:0]  resource;
  logic [LANES-1:0][LANES-1:0]      pair;
  logic [LANES-1:0]                 loader_pair;
  logic [LANES-1:0]                 target_full;
  logic [1:0]                       head;

  // datapath copies
  logic [LANES-1:0][12:0]           addr;
  logic [LANES-1:0][31:0]           data;
  logic [LANES-1:0]                 is_data;
  logic [LANES-1:0][2:0]            bank_number;
  logic [LANES-1:0][8:0]            row;
  logic [LANES-1:0]                 is_itr;
  logic [LANES-1:0][2:0]            thread_number;
  logic [LANES-1:0][7:0]            entry;
  logic [LANES-1:0]                 is_link;
  logic [LANES-1:0][1:0]            link_number;
  logic [LANES-1:0]                 decode_error;

  logic [LANES-1:0]                 load;
  logic [LANES-1:0]                 refuse_any;
  logic [LANES-1:0]                 ready;
  logic [LANES-1:0][RESOURCES-1:0]  in_resource;
  logic [LANES-1:0]                 in_full;
  logic [LANES-1:0]                 held_full;
  logic [LANES-1:0][LANES-1:0]      shared;
  logic [LANES-1:0]                 lose;
  logic [LANES-1:0][LANES-1:0]      ahead;
  logic [LANES-1:0][1:0]            distance;
  logic [LANES-1:0][THREADS-1:0]    itr_write;
  logic [THREADS-1:0][1:0]          itr_writer;
  logic [LANES-1:0][LINKS-1:0]      link_write;
  logic [LINKS-1:0][1:0]            link_writer;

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

  // lane pairs: same bank, same thread's write port or same link
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (i < j) begin
            unique case ({load[i], load[j]})
              2'b11: pair[i][j] <= |(in_resource[i] & in_resource[j]);
              2'b10: pair[i][j] <= |(in_resource[i] & resource[j]);
              2'b01: pair[i][j] <= |(resource[i] & in_resource[j]);
              default: pair[i][j] <= pair[i][j];
            endcase
          end else begin
            pair[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        shared[i][j] = (i < j) ? pair[i][j] : pair[j][i];
      end
    end
  end

  // loader head against each lane, and the target entry's full bit
  // Both follow the state after this edge. The loader side changes when its
  // head moves, so its next bank comes from the loader.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loader_pair <= '0;
      target_full <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        loader_pair[i] <= load[i] ? |(ldr_bank_next & in_resource[i][DBANKS-1:0]) : |(ldr_bank_next & resource[i][DBANKS-1:0]);
        target_full[i] <= load[i] ? in_full[i] : held_full[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      held_full[i] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        held_full[i] = held_full[i] | (resource[i][DBANKS + t] & |(entry[i] & itr_full_next[8*t +: 8]));
      end
    end
  end

  // a writeback loses to a lane ahead on a shared resource, or to the loader
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lose[i] = loader_pair[i] & ldr_turn;
      for (int j = 0; j < LANES; j++) begin
        if (i != j) begin
          lose[i] = lose[i] | (ahead[i][j] & shared[i][j] & valid[j]);
        end
      end
    end
  end

  assign ldr_meet = |(loader_pair & valid);

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      logic [12:0] in_addr;
      logic [THREADS-1:0] in_thread;
      logic [7:0]  in_entry;
      logic [LINKS-1:0] in_link;
      logic        refuse_link;
      logic        gated_clk;
      logic [12:0]          held_addr;
      logic [31:0]          held_data;
      logic [RESOURCES-1:0] held_resource;
      logic                 held_is_data;
      logic [2:0]           held_bank_number;
      logic [8:0]           held_row;
      logic                 held_is_itr;
      logic [2:0]           held_thread_number;
      logic [7:0]           held_entry;
      logic                 held_is_link;
      logic [1:0]           held_link_number;
      logic                 held_error;

      assign in_addr = wb_addr[13*lane +: 13];
      assign in_thread = itr_thread(in_addr, ITR_DEPTH);
      assign in_entry = itr_entry(in_addr, ITR_DEPTH);
      assign in_link = mailbox_link(in_addr);
      assign in_resource[lane] = {in_link, in_thread, data_bank(in_addr)};

      always_comb begin
        in_full[lane] = 1'b0;
        for (int t = 0; t < THREADS; t++) begin
          in_full[lane] = in_full[lane] | (in_thread[t] & |(in_entry & itr_full_next[8*t +: 8]));
        end
      end

      // writeback register
      lmem_clock_gate u_gate (
        .clk      (clk),
        .enable   (load[lane]),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        held_addr <= in_addr;
        held_data <= wb_data[32*lane +: 32];
        held_resource <= in_resource[lane];
        held_is_data <= ~in_addr[12];
        held_bank_number <= {in_addr[10:9], in_addr[0]};
        held_row <= data_row(in_addr);
        held_is_itr <= itr_hit(in_addr, ITR_DEPTH);
        held_thread_number <= in_addr[5:3];
        held_entry <= in_entry;
        held_is_link <= |in_link;
        held_link_number <= in_addr[1:0];
        held_error <= in_addr[12] & ~itr_hit(in_addr, ITR_DEPTH) & ~|in_link;
      end

      assign addr[lane] = held_addr;
      assign data[lane] = held_data;
      assign resource[lane] = held_resource;
      assign is_data[lane] = held_is_data;
      assign bank_number[lane] = held_bank_number;
      assign row[lane] = held_row;
      assign is_itr[lane] = held_is_itr;
      assign thread_number[lane] = held_thread_number;
      assign entry[lane] = held_entry;
      assign is_link[lane] = held_is_link;
      assign link_number[lane] = held_link_number;
      assign decode_error[lane] = held_error;

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          valid[lane] <= 1'b0;
        end else if (load[lane]) begin
          valid[lane] <= wb_valid[lane];
        end else if (refuse[lane]) begin
          valid[lane] <= 1'b0;
        end
      end

      // refusal from registered state
      assign refuse_link = |(resource[lane][DBANKS + THREADS +: LINKS] & (out_full | ~link_enable));
      assign refuse_any[lane] = valid[lane] & (target_full[lane] | refuse_link);
      assign refuse[lane] = open & refuse_any[lane];

      assign ready[lane] = ~refuse_any[lane] & ~lose[lane];
      assign grant[lane] = open & valid[lane] & ready[lane];

      assign wb_stall[lane] = ~open | (valid[lane] & ~ready[lane]);
      assign wb_blocked[lane] = refuse[lane];
      assign load[lane] = ~wb_stall[lane];

      assign reg_valid[lane] = valid[lane];
      assign reg_addr[13*lane +: 13] = addr[lane];
      assign wr_row[9*lane +: 9] = row[lane];
      assign wr_data[32*lane +: 32] = data[lane];
    end
  endgenerate

  // rotating head
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
    end else if (~valid[head] | grant[head] | refuse[head]) begin
      head <= head + 2'd1;
    end
  end

  // data banks
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < DBANKS; k++) begin
        bank_grant[LANES*k + i] = grant[i] & is_data[i] & (bank_number[i] == 3'(k));
      end
    end
  end

  // inter-thread write ports
  // The data takes a binary writer lane. A one-hot select would drive 32 data
  // gates and sit on the path from the grant to the full bits.
  always_comb begin
    itr_wr_en = '0;
    itr_wr_entry = '0;
    itr_writer = '0;
    for (int i = 0; i < LANES; i++) begin
      itr_write[i] = (grant[i] & is_itr[i]) ? (THREADS'(1) << thread_number[i]) : '0;
    end
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < LANES; i++) begin
        if (itr_write[i][t]) begin
          itr_wr_en[t] = 1'b1;
          itr_wr_entry[8*t +: 8] = itr_wr_entry[8*t +: 8] | entry[i];
          itr_writer[t] = itr_writer[t] | 2'(i);
        end
      end
      itr_wr_data[32*t +: 32] = data[itr_writer[t]];
    end
  end

  // outbound links and errors
  always_comb begin
    out_load = '0;
    link_writer = '0;
    err_link = '0;
    err_wb_decode = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      link_write[i] = (grant[i] & is_link[i]) ? (LINKS'(1) << link_number[i]) : '0;
      for (int l = 0; l < LINKS; l++) begin
        if (link_write[i][l]) begin
          out_load[l] = 1'b1;
          link_writer[l] = link_writer[l] | 2'(i);
        end
      end
      if (refuse[i]) begin
        err_link = err_link | (resource[i][DBANKS + THREADS +: LINKS] & ~link_enable);
      end
      if (grant[i]) begin
        err_wb_decode = err_wb_decode | decode_error[i];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      out_data[32*l +: 32] = data[link_writer[l]];
    end
  end

endmodule
