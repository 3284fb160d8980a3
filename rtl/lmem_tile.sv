// Local memory tile of one processing element
module lmem_tile
  import lmem_pkg::*;
#(
  parameter int ITR_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    pe_if_valid,
  input  logic [3:0]    pe_if_thread,
  input  logic [27:0]   pe_if_pc,
  output logic [3:0]    pe_if_stall,
  output logic [3:0]    pe_if_rvalid,
  output logic [191:0]  pe_if_rdata,

  input  logic [3:0]    pe_op_valid_a,
  input  logic [3:0]    pe_op_valid_b,
  input  logic [3:0]    pe_op_thread,
  input  logic [51:0]   pe_op_addr_a,
  input  logic [51:0]   pe_op_addr_b,
  output logic [3:0]    pe_op_stall,
  output logic [3:0]    pe_op_blocked,
  output logic [3:0]    pe_op_rvalid,
  output logic [127:0]  pe_op_rdata_a,
  output logic [127:0]  pe_op_rdata_b,

  input  logic [3:0]    pe_wb_valid,
  input  logic [51:0]   pe_wb_addr,
  input  logic [127:0]  pe_wb_data,
  output logic [3:0]    pe_wb_stall,
  output logic [3:0]    pe_wb_blocked,

  input  logic          mbx_n_in_valid,
  input  logic [31:0]   mbx_n_in_data,
  output logic          mbx_n_in_ready,
  output logic          mbx_n_out_valid,
  output logic [31:0]   mbx_n_out_data,
  input  logic          mbx_n_out_ready,

  input  logic          mbx_e_in_valid,
  input  logic [31:0]   mbx_e_in_data,
  output logic          mbx_e_in_ready,
  output logic          mbx_e_out_valid,
  output logic [31:0]   mbx_e_out_data,
  input  logic          mbx_e_out_ready,

  input  logic          mbx_w_in_valid,
  input  logic [31:0]   mbx_w_in_data,
  output logic          mbx_w_in_ready,
  output logic          mbx_w_out_valid,
  output logic [31:0]   mbx_w_out_data,
  input  logic          mbx_w_out_ready,

  input  logic          ldr_valid,
  output logic          ldr_ready,
  input  logic          ldr_ibank,
  input  logic [11:0]   ldr_addr,
  input  logic [47:0]   ldr_data,

  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          tap_tck,
  input  logic          tap_trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,

  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // core reset and port state
  logic core_rst_n;
  logic port_open;
  logic bist_busy;
  logic open;

  lmem_core_reset u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .core_rst_n(core_rst_n),
    .port_open (port_open)
  );

  assign open = port_open & ~bist_busy;

  // configuration and status
  logic [LINKS-1:0]   link_enable;
  logic               ldr_idle;
  logic               bist_running;
  logic               bist_done;
  logic [11:0]        bist_pass;
  logic [11:0]        mbx_count;
  logic [LINKS-1:0]   mbx_out_full;
  logic [63:0]        itr_full;
  logic [63:0]        itr_full_next;
  logic [63:0]        itr_empty;
  logic               err_op_decode;
  logic               err_wb_decode;
  logic [LINKS-1:0]   rd_err_link;
  logic [LINKS-1:0]   wr_err_link;

  lmem_apb_regs #(
    .ITR_DEPTH(ITR_DEPTH)
  ) u_apb_regs (
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (scan_mode),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_ready   (port_open),
    .ldr_idle     (ldr_idle),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .mbx_in_count (mbx_count),
    .mbx_out_full (mbx_out_full),
    .itr_full     (itr_full),
    .itr_empty    (itr_empty),
    .err_op_decode(err_op_decode),
    .err_wb_decode(err_wb_decode),
    .err_link     (rd_err_link | wr_err_link),
    .link_enable  (link_enable)
  );

  // TAP and memory BIST
  logic               tap_bist_start;
  logic [11:0]        tap_bist_mask;
  logic               bist_ack;
  logic [11:0]        bist_active;
  logic               bist_read;
  logic               bist_write;
  logic [8:0]         bist_addr;
  logic               bist_data;
  logic [11:0]        bist_error;

  lmem_tap u_tap (
    .tap_tck           (tap_tck),
    .tap_trst_n        (tap_trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .scan_mode         (scan_mode),
    .bist_start        (tap_bist_start),
    .bist_mask         (tap_bist_mask),
    .bist_ack_async    (bist_ack),
    .bist_running_async(bist_running),
    .bist_done_async   (bist_done),
    .bist_pass_async   (bist_pass)
  );

  lmem_mbist u_mbist (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .start_async(tap_bist_start),
    .mask_async (tap_bist_mask),
    .ack        (bist_ack),
    .busy       (bist_busy),
    .running    (bist_running),
    .done       (bist_done),
    .pass       (bist_pass),
    .bist_active(bist_active),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error)
  );

  // writebacks
  logic [LANES-1:0]          wb_reg_valid;
  logic [LANES*13-1:0]       wb_reg_addr;
  logic [LANES-1:0]          wb_grant;
  logic [LANES-1:0]          wb_refuse;
  logic                      wb_ldr_meet;
  logic [DBANKS*LANES-1:0]   wb_bank_grant;
  logic [LANES*9-1:0]        wb_row;
  logic [LANES*32-1:0]       wb_word;
  logic [THREADS-1:0]        itr_wr_en;
  logic [THREADS*8-1:0]      itr_wr_entry;
  logic [THREADS*32-1:0]     itr_wr_data;
  logic [LINKS-1:0]          out_load;
  logic [LINKS*32-1:0]       out_load_data;
  logic [DBANKS-1:0]         ldr_dbank_grant;
  logic [DBANKS-1:0]         ldr_dbank_next;
  logic                      ldr_turn;

  lmem_write_router #(
    .ITR_DEPTH(ITR_DEPTH)
  ) u_write_router (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .open          (open),
    .wb_valid      (pe_wb_valid),
    .wb_addr       (pe_wb_addr),
    .wb_data       (pe_wb_data),
    .wb_stall      (pe_wb_stall),
    .wb_blocked    (pe_wb_blocked),
    .reg_valid     (wb_reg_valid),
    .reg_addr      (wb_reg_addr),
    .grant         (wb_grant),
    .refuse        (wb_refuse),
    .itr_full_next (itr_full_next),
    .out_full      (mbx_out_full),
    .link_enable   (link_enable),
    .ldr_bank_next (ldr_dbank_next),
    .ldr_turn      (ldr_turn),
    .ldr_meet      (wb_ldr_meet),
    .bank_grant    (wb_bank_grant),
    .wr_row        (wb_row),
    .wr_data       (wb_word),
    .itr_wr_en     (itr_wr_en),
    .itr_wr_entry  (itr_wr_entry),
    .itr_wr_data   (itr_wr_data),
    .out_load      (out_load),
    .out_data      (out_load_data),
    .err_wb_decode (err_wb_decode),
    .err_link      (wr_err_link)
  );

  // operand reads
  logic [LINKS-1:0]               mbx_nonempty_next;
  logic [OPERANDS*9-1:0]          rd_row;
  logic [DBANKS*OPERANDS-1:0]     rd_grant;
  logic [LANES-1:0]               itr_thread_bit;
  logic [OPERANDS*8-1:0]          itr_select;
  logic [63:0]                    itr_consume;
  logic [63:0]                    itr_set_empty;
  logic [LINKS-1:0]               mbx_pop;
  logic [OPERANDS-1:0]            ret_grant;
  logic [DBANKS*OPERANDS-1:0]     ret_bank;
  logic [OPERANDS-1:0]            ret_itr;
  logic [LINKS*OPERANDS-1:0]      ret_link;
  logic [LANES-1:0]               ret_complete;

  lmem_read_arbiter #(
    .ITR_DEPTH(ITR_DEPTH)
  ) u_read_arbiter (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .open          (open),
    .op_valid_a    (pe_op_valid_a),
    .op_valid_b    (pe_op_valid_b),
    .op_thread     (pe_op_thread),
    .op_addr_a     (pe_op_addr_a),
    .op_addr_b     (pe_op_addr_b),
    .op_stall      (pe_op_stall),
    .op_blocked    (pe_op_blocked),
    .wb_in_valid   (pe_wb_valid),
    .wb_in_addr    (pe_wb_addr),
    .wb_reg_valid  (wb_reg_valid),
    .wb_reg_addr   (wb_reg_addr),
    .wb_stall      (pe_wb_stall),
    .wb_refuse     (wb_refuse),
    .wb_grant      (wb_grant),
    .itr_full_next (itr_full_next),
    .mbx_nonempty_next(mbx_nonempty_next),
    .link_enable   (link_enable),
    .rd_row        (rd_row),
    .rd_grant      (rd_grant),
    .itr_thread_bit(itr_thread_bit),
    .itr_select    (itr_select),
    .itr_consume   (itr_consume),
    .itr_set_empty (itr_set_empty),
    .mbx_pop       (mbx_pop),
    .ret_grant     (ret_grant),
    .ret_bank      (ret_bank),
    .ret_itr       (ret_itr),
    .ret_link      (ret_link),
    .ret_complete  (ret_complete),
    .err_op_decode (err_op_decode),
    .err_link      (rd_err_link)
  );

  // inter-thread registers
  logic [OPERANDS*32-1:0] itr_data;

  lmem_itr #(
    .ITR_DEPTH(ITR_DEPTH)
  ) u_itr (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .rd_thread_bit(itr_thread_bit),
    .rd_select    (itr_select),
    .rd_data      (itr_data),
    .consume      (itr_consume),
    .set_empty    (itr_set_empty),
    .wr_en        (itr_wr_en),
    .wr_entry     (itr_wr_entry),
    .wr_data      (itr_wr_data),
    .full         (itr_full),
    .full_next    (itr_full_next),
    .empty        (itr_empty)
  );

  // mailboxes, link 0 north, 1 east, 2 west
  logic [LINKS-1:0]       link_in_valid;
  logic [LINKS*32-1:0]    link_in_data;
  logic [LINKS-1:0]       link_in_ready;
  logic [LINKS-1:0]       link_out_valid;
  logic [LINKS*32-1:0]    link_out_data;
  logic [LINKS-1:0]       link_out_ready;
  logic [LINKS*32-1:0]    mbx_head;

  assign link_in_valid = {mbx_w_in_valid, mbx_e_in_valid, mbx_n_in_valid};
  assign link_in_data = {mbx_w_in_data, mbx_e_in_data, mbx_n_in_data};
  assign link_out_ready = {mbx_w_out_ready, mbx_e_out_ready, mbx_n_out_ready};
  assign {mbx_w_in_ready, mbx_e_in_ready, mbx_n_in_ready} = link_in_ready;
  assign {mbx_w_out_valid, mbx_e_out_valid, mbx_n_out_valid} = link_out_valid;
  assign {mbx_w_out_data, mbx_e_out_data, mbx_n_out_data} = link_out_data;

  genvar link;
  generate
    for (link = 0; link < LINKS; link++) begin : g_mailbox
      lmem_mailbox u_mailbox (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .open         (open),
        .in_valid     (link_in_valid[link]),
        .in_data      (link_in_data[32*link +: 32]),
        .in_ready     (link_in_ready[link]),
        .out_valid    (link_out_valid[link]),
        .out_data     (link_out_data[32*link +: 32]),
        .out_ready    (link_out_ready[link]),
        .pop          (mbx_pop[link]),
        .nonempty_next(mbx_nonempty_next[link]),
        .head_data    (mbx_head[32*link +: 32]),
        .count        (mbx_count[4*link +: 4]),
        .out_load     (out_load[link]),
        .out_load_data(out_load_data[32*link +: 32]),
        .out_full     (mbx_out_full[link])
      );
    end
  endgenerate

  // loader
  logic [LANES-1:0] fetch_need;
  logic [LANES-1:0] fetch_take;
  logic [LANES-1:0] ldr_ibank_grant;
  logic [8:0]       ldr_row;
  logic [47:0]      ldr_word;

  lmem_loader u_loader (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .open        (open),
    .ldr_valid   (ldr_valid),
    .ldr_ready   (ldr_ready),
    .ldr_ibank   (ldr_ibank),
    .ldr_addr    (ldr_addr),
    .ldr_data    (ldr_data),
    .idle        (ldr_idle),
    .wb_meet     (wb_ldr_meet),
    .fetch_need  (fetch_need),
    .turn        (ldr_turn),
    .head_dbank_next(ldr_dbank_next),
    .fetch_take  (fetch_take),
    .dbank_grant (ldr_dbank_grant),
    .ibank_grant (ldr_ibank_grant),
    .row         (ldr_row),
    .data        (ldr_word)
  );

  // fetch lanes and instruction banks
  lmem_fetch u_fetch (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .open       (open),
    .port_open  (port_open),
    .if_valid   (pe_if_valid),
    .if_thread  (pe_if_thread),
    .if_pc      (pe_if_pc),
    .if_stall   (pe_if_stall),
    .if_rvalid  (pe_if_rvalid),
    .if_rdata   (pe_if_rdata),
    .fetch_need (fetch_need),
    .ldr_take   (fetch_take),
    .ldr_grant  (ldr_ibank_grant),
    .ldr_row    (ldr_row[7:0]),
    .ldr_data   (ldr_word),
    .bist_active(bist_active[11:8]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_error (bist_error[11:8])
  );

  // data banks
  logic [DBANKS*32-1:0] bank_data;

  genvar bank;
  generate
    for (bank = 0; bank < DBANKS; bank++) begin : g_dbank
      lmem_bank_port u_bank_port (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .rd_grant   (rd_grant[OPERANDS*bank +: OPERANDS]),
        .rd_row     (rd_row),
        .wb_grant   (wb_bank_grant[LANES*bank +: LANES]),
        .wb_row     (wb_row),
        .wb_data    (wb_word),
        .ldr_grant  (ldr_dbank_grant[bank]),
        .ldr_row    (ldr_row),
        .ldr_data   (ldr_word[31:0]),
        .rd_data    (bank_data[32*bank +: 32]),
        .bist_active(bist_active[bank]),
        .bist_read  (bist_read),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_error (bist_error[bank])
      );
    end
  endgenerate

  // operand returns
  lmem_return_mux u_return_mux (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .port_open   (port_open),
    .grant       (ret_grant),
    .grant_bank  (ret_bank),
    .grant_itr   (ret_itr),
    .grant_link  (ret_link),
    .complete    (ret_complete),
    .itr_data    (itr_data),
    .mbx_head    (mbx_head),
    .bank_data   (bank_data),
    .rvalid      (pe_op_rvalid),
    .rdata_a     (pe_op_rdata_a),
    .rdata_b     (pe_op_rdata_b)
  );

endmodule
