// Sizes and address decode of the core units
package lmem_pkg;

  localparam int LANES = 4;
  localparam int OPERANDS = 8;
  localparam int DBANKS = 8;
  localparam int THREADS = 8;
  localparam int LINKS = 3;
  localparam int ROW_WIDTH = 9;
  localparam int ADDR_WIDTH = 13;

  // Each decode takes the whole address and uses only its own bits.
  /* verilator lint_off UNUSEDSIGNAL */

  // data word: bank {t[1:0], w[0]}, row {t[2], w[8:1]}
  function automatic logic [DBANKS-1:0] data_bank(input logic [ADDR_WIDTH-1:0] addr);
    logic [2:0] index;
    index = {addr[10:9], addr[0]};
    data_bank = addr[12] ? '0 : (DBANKS'(1) << index);
  endfunction

  function automatic logic [ROW_WIDTH-1:0] data_row(input logic [ADDR_WIDTH-1:0] addr);
    data_row = {addr[11], addr[8:1]};
  endfunction

  // inter-thread entry, decode errors give no entry
  function automatic logic itr_hit(input logic [ADDR_WIDTH-1:0] addr, input int depth);
    itr_hit = addr[12] & (addr[7:6] == 2'b00) & (int'(addr[2:0]) < depth);
  endfunction

  function automatic logic [7:0] itr_entry(input logic [ADDR_WIDTH-1:0] addr, input int depth);
    itr_entry = itr_hit(addr, depth) ? (8'd1 << addr[2:0]) : '0;
  endfunction

  function automatic logic [THREADS-1:0] itr_thread(input logic [ADDR_WIDTH-1:0] addr, input int depth);
    itr_thread = itr_hit(addr, depth) ? (THREADS'(1) << addr[5:3]) : '0;
  endfunction

  // what an access names, without the ignored bits
  function automatic logic [ADDR_WIDTH-1:0] target(input logic [ADDR_WIDTH-1:0] addr);
    if (!addr[12]) begin
      target = addr;
    end else if (addr[7:6] == 2'b01) begin
      target = {1'b1, 4'b0, addr[7:6], 4'b0, addr[1:0]};
    end else begin
      target = {1'b1, 4'b0, addr[7:0]};
    end
  endfunction

  // mailbox link, link 3 is a decode error
  function automatic logic [LINKS-1:0] mailbox_link(input logic [ADDR_WIDTH-1:0] addr);
    logic hit;
    hit = addr[12] & (addr[7:6] == 2'b01) & (addr[1:0] != 2'd3);
    mailbox_link = hit ? (LINKS'(1) << addr[1:0]) : '0;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
