// Configuration and status registers, reached from APB.
//
// The bridge runs on apb_pclk and hands each transfer over as a request level
// with a held payload. We carry the transfer out here in the core domain on a
// rising edge of the synchronized request, load the response register and
// raise the acknowledge in the same edge, and drop the acknowledge once the
// request has gone low.
module lmem_apb_regs #(
  parameter int ITR_DEPTH = 8
) (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_mode,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        ldr_idle,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_pass,
  input  logic [11:0] mbx_in_count,
  input  logic [2:0]  mbx_out_full,
  input  logic [63:0] itr_full,
  input  logic [63:0] itr_empty,
  input  logic        err_op_decode,
  input  logic        err_wb_decode,
  input  logic [2:0]  err_link,
  output logic [2:0]  link_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4C4D_0100;
  localparam logic [7:0] ENTRY_MASK = 8'((1 << ITR_DEPTH) - 1);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_MBX_STATUS = 10'h004;
  localparam logic [6:0] ADDR_ITR_STATUS = 7'h02;

  logic        request;
  logic [9:0]  address;
  logic        write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        acknowledge;
  logic [31:0] read_data;
  logic        read_error;
  logic        request_sync;
  logic [1:0]  primed;
  logic        armed;
  logic        access;
  logic [31:0] register_value;
  logic        mapped;
  logic        writable;
  logic [4:0]  error_flags;
  logic [4:0]  error_clear;
  logic [7:0]  itr_full_bits;
  logic [7:0]  itr_empty_bits;

  lmem_apb_bridge u_bridge (
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .scan_mode  (scan_mode),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_ready (core_ready),
    .request    (request),
    .address    (address),
    .write      (write),
    .write_data (write_data),
    .acknowledge(acknowledge),
    .read_data  (read_data),
    .read_error (read_error)
  );

  // request handshake
  lmem_sync u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // A low request counts only once the synchronizer is primed, so a request
  // held across a core reset is not taken as new.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  assign access = armed & request_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (access) begin
      armed <= 1'b0;
      acknowledge <= 1'b1;
    end else if (primed[1] && !request_sync) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end
  end

  // register map
  assign itr_full_bits = itr_full[address[2:0]*8 +: 8] & ENTRY_MASK;
  assign itr_empty_bits = itr_empty[address[2:0]*8 +: 8] & ENTRY_MASK;

  always_comb begin
    register_value = 32'd0;
    mapped = 1'b1;
    writable = 1'b0;
    if (address == ADDR_ID) begin
      register_value = ID_VALUE;
    end else if (address == ADDR_CTRL) begin
      register_value = {29'd0, link_enable};
      writable = 1'b1;
    end else if (address == ADDR_STATUS) begin
      register_value = {12'd0, bist_pass, 4'd0, bist_done, bist_running, ldr_idle, core_ready};
    end else if (address == ADDR_ERROR) begin
      register_value = {27'd0, error_flags};
      writable = 1'b1;
    end else if (address == ADDR_MBX_STATUS) begin
      register_value = {13'd0, mbx_out_full, 4'd0, mbx_in_count};
    end else if (address[9:3] == ADDR_ITR_STATUS) begin
      register_value = {16'd0, itr_empty_bits, itr_full_bits};
    end else begin
      mapped = 1'b0;
    end
  end

  // response
  // No reset: a core reset that clears the acknowledge can meet a bridge that
  // has already seen it high, and the bridge must then still read the answer.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= (mapped && !write) ? register_value : 32'd0;
      read_error <= !mapped || (write && !writable);
    end
  end

  // CTRL
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_enable <= 3'b111;
    end else if (access && write && address == ADDR_CTRL) begin
      link_enable <= write_data[2:0];
    end
  end

  // ERROR
  // A pulse in the same cycle as a write-one-to-clear wins, so no error is lost.
  assign error_clear = (access && write && address == ADDR_ERROR) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {err_link, err_wb_decode, err_op_decode};
    end
  end

endmodule
