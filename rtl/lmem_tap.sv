// IEEE 1149.1 TAP with the BIST control and status registers.
//
// The 16-state controller runs on the rising edge of TCK. We use one shift
// register for every data register and let TDI enter at the top bit of the
// selected one. BIST_CTRL drives the start level and the macro mask towards
// the core, and BIST_STATUS captures the synchronized results.
module lmem_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_mode,
  output logic        bist_start,
  output logic [11:0] bist_mask,
  input  logic        bist_ack_async,
  input  logic        bist_running_async,
  input  logic        bist_done_async,
  input  logic [11:0] bist_pass_async
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0001_4C4D;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic        tap_rst_n;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_next;
  logic        ack_sync;
  logic        running_sync;
  logic        done_sync;
  logic [11:0] pass_sync;
  logic        mask_load;

  lmem_reset_sync u_reset_sync (
    .clk      (tap_tck),
    .rst_n_in (tap_trst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tap_rst_n)
  );

  // BIST handshake and status
  lmem_sync u_ack_sync (
    .clk  (tap_tck),
    .rst_n(tap_rst_n),
    .d    (bist_ack_async),
    .q    (ack_sync)
  );

  lmem_sync #(
    .WIDTH(14)
  ) u_status_sync (
    .clk  (tap_tck),
    .rst_n(tap_rst_n),
    .d    ({bist_pass_async, bist_done_async, bist_running_async}),
    .q    ({pass_sync, done_sync, running_sync})
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tap_tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // data registers
  always_comb begin
    case (ir)
      IR_IDCODE:      dr_capture = IDCODE_VALUE;
      IR_BIST_CTRL:   dr_capture = {19'd0, bist_mask, bist_start};
      IR_BIST_STATUS: dr_capture = {18'd0, pass_sync, done_sync, running_sync};
      default:        dr_capture = 32'd0;
    endcase
  end

  always_comb begin
    dr_next = {tap_tdi, dr_shift[31:1]};
    case (ir)
      IR_IDCODE:      dr_next[31] = tap_tdi;
      IR_BIST_CTRL:   dr_next[12] = tap_tdi;
      IR_BIST_STATUS: dr_next[13] = tap_tdi;
      default:        dr_next[0] = tap_tdi;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // BIST start
  // Test-Logic-Reset clears start as tap_trst_n does, so that a TMS reset
  // leaves the core free to run.
  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL) begin
      bist_start <= dr_shift[0];
    end
  end

  // BIST mask
  // The mask has no reset. It is frozen while a run is acknowledged and while
  // start stays high through an update, so the core always samples a settled
  // value whichever side resets. An update that lowers start may load it,
  // because with ack still low several TCK cycles after start rose the core
  // has not taken that start and never will. ack_sync reads 0 for two edges
  // after a TAP reset, which is harmless because no update comes that soon.
  assign mask_load = (state == UPDATE_DR) & (ir == IR_BIST_CTRL) & ~ack_sync & ~(bist_start & dr_shift[0]);

  always_ff @(posedge tap_tck) begin
    if (mask_load) begin
      bist_mask <= dr_shift[12:1];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
