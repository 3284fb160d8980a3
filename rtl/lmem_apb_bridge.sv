// APB slave side of the register handshake.
//
// An APB transfer raises a request level towards the core with the address,
// write flag and write data held in registers beside it. When the synchronized
// acknowledge rises we answer the transfer with the core's response and drop
// the request, and the next request waits until the acknowledge is low again.
// While the core is not ready every transfer is answered at once with an error.
module lmem_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic       apb_rst_n;
  logic       ack_sync;
  logic       ready_sync;
  logic [1:0] primed;
  logic       open;
  logic       quiet;
  logic       launch;
  logic       refuse;
  logic       answer;

  lmem_reset_sync u_reset_sync (
    .clk      (apb_pclk),
    .rst_n_in (apb_presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  // handshake synchronizers
  lmem_sync u_ack_sync (
    .clk  (apb_pclk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (ack_sync)
  );

  lmem_sync u_ready_sync (
    .clk  (apb_pclk),
    .rst_n(apb_rst_n),
    .d    (core_ready),
    .q    (ready_sync)
  );

  // Both synchronizers read 0 for two edges after reset. A launch needs
  // ready_sync high, which means that ack_sync is also past its reset value,
  // but a refusal has to wait until primed or the reset value of ready_sync
  // would refuse a transfer to a core that is up.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // transfer state
  assign open = apb_psel & ~(apb_penable & apb_pready);
  assign quiet = ~request & ~ack_sync;
  assign launch = open & quiet & ready_sync;
  assign refuse = open & primed[1] & ~ready_sync;
  assign answer = open & request & ack_sync & ready_sync;

  // request
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (ack_sync || !ready_sync) begin
      request <= 1'b0;
    end
  end

  // Payload registers have no reset and load only while request and
  // acknowledge are both low, so an APB reset in mid-transfer can't change
  // what the core is about to use.
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      address <= apb_paddr[11:2];
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

  // response
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= refuse | answer;
      if (refuse) begin
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (answer) begin
        apb_pslverr <= read_error;
        apb_prdata <= read_data;
      end else begin
        apb_pslverr <= 1'b0;
      end
    end
  end

endmodule
