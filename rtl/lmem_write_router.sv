// Writeback registers of the four lanes and their routing to the data banks,
// the inter-thread write ports and the outbound link registers.
// Each writeback is decoded on the way into its register into one-hot
// resource vectors. Lanes are ordered from a rotating head of their own, and a
// writeback wins unless a lane ahead needs the same resource or the loader
// holds the bank this cycle. Refusals come from registered state first.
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

  input  logic [63:0]                itr_full,
  input  logic [LINKS-1:0]           out_full,
  input  logic [LINKS-1:0]           link_enable,

  input  logic [DBANKS-1:0]          ldr_bank_grant,
  output logic [DBANKS-1:0]          bank_need,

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

  logic [LANES-1:0]                 valid;
  logic [LANES-1:0][12:0]           addr;
  logic [LANES-1:0][31:0]           data;
  logic [LANES-1:0][DBANKS-1:0]     bank;
  logic [LANES-1:0][8:0]            row;
  logic [LANES-1:0][THREADS-1:0]    thread;
  logic [LANES-1:0][7:0]            entry;
  logic [LANES-1:0][LINKS-1:0]      link;
  logic [LANES-1:0]                 decode_error;
  logic [1:0]                       head;

  logic [LANES-1:0]                 load;
  logic [LANES-1:0][RESOURCES-1:0]  resource;
  logic [LANES-1:0][RESOURCES-1:0]  taken;
  logic [LANES-1:0][LANES-1:0]      ahead;
  logic [LANES-1:0][1:0]            distance;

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

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      resource[i] = valid[i] ? {link[i], thread[i], bank[i]} : '0;
    end
  end

  // resources held by a lane ahead or by the loader
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      taken[i] = {{(LINKS + THREADS){1'b0}}, ldr_bank_grant};
      for (int j = 0; j < LANES; j++) begin
        if (ahead[i][j]) begin
          taken[i] = taken[i] | resource[j];
        end
      end
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      logic [12:0] in_addr;
      logic [7:0]  target_full;
      logic        refuse_itr;
      logic        refuse_link;
      logic        gated_clk;
      logic [12:0]        held_addr;
      logic [31:0]        held_data;
      logic [DBANKS-1:0]  held_bank;
      logic [8:0]         held_row;
      logic [THREADS-1:0] held_thread;
      logic [7:0]         held_entry;
      logic [LINKS-1:0]   held_link;
      logic               held_error;

      assign in_addr = wb_addr[13*lane +: 13];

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
        held_bank <= data_bank(in_addr);
        held_row <= data_row(in_addr);
        held_thread <= itr_thread(in_addr, ITR_DEPTH);
        held_entry <= itr_entry(in_addr, ITR_DEPTH);
        held_link <= mailbox_link(in_addr);
        held_error <= in_addr[12] & ~itr_hit(in_addr, ITR_DEPTH) & ~|mailbox_link(in_addr);
      end

      assign addr[lane] = held_addr;
      assign data[lane] = held_data;
      assign bank[lane] = held_bank;
      assign row[lane] = held_row;
      assign thread[lane] = held_thread;
      assign entry[lane] = held_entry;
      assign link[lane] = held_link;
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
      always_comb begin
        target_full = '0;
        for (int t = 0; t < THREADS; t++) begin
          if (thread[lane][t]) begin
            target_full = target_full | itr_full[8*t +: 8];
          end
        end
      end

      assign refuse_itr = |(entry[lane] & target_full);
      assign refuse_link = |(link[lane] & (out_full | ~link_enable));
      assign refuse[lane] = open & valid[lane] & (refuse_itr | refuse_link);

      assign grant[lane] = open & valid[lane] & ~refuse[lane] & ~|(resource[lane] & taken[lane]);

      assign wb_stall[lane] = ~open | (valid[lane] & ~grant[lane]);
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
    bank_need = '0;
    for (int i = 0; i < LANES; i++) begin
      if (valid[i]) begin
        bank_need = bank_need | bank[i];
      end
      for (int k = 0; k < DBANKS; k++) begin
        bank_grant[LANES*k + i] = grant[i] & bank[i][k];
      end
    end
  end

  // inter-thread write ports
  always_comb begin
    itr_wr_en = '0;
    itr_wr_entry = '0;
    itr_wr_data = '0;
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < LANES; i++) begin
        if (grant[i] & thread[i][t]) begin
          itr_wr_en[t] = 1'b1;
          itr_wr_entry[8*t +: 8] = itr_wr_entry[8*t +: 8] | entry[i];
          itr_wr_data[32*t +: 32] = itr_wr_data[32*t +: 32] | data[i];
        end
      end
    end
  end

  // outbound links and errors
  always_comb begin
    out_load = '0;
    out_data = '0;
    err_link = '0;
    err_wb_decode = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int l = 0; l < LINKS; l++) begin
        if (grant[i] & link[i][l]) begin
          out_load[l] = 1'b1;
          out_data[32*l +: 32] = out_data[32*l +: 32] | data[i];
        end
      end
      if (refuse[i]) begin
        err_link = err_link | (link[i] & ~link_enable);
      end
      if (grant[i]) begin
        err_wb_decode = err_wb_decode | decode_error[i];
      end
    end
  end

endmodule
