// Memory BIST testbench of lmem_tile: the BIST_CTRL register over the TAP and the length of a run at the core ports
module lmem_tile_bist_tb;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNLISTED = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h0001_4C4D;

  // March C- makes 10 accesses per word, so a data macro of 512 words takes
  // 5,120 cycles. A whole run is quoted as about 5,200 cycles, which we read
  // as the nearest hundred, so a run with a data macro ends within 5,250.
  localparam int DATA_RUN_MIN = 5120;
  localparam int DATA_RUN_MAX = 5250;

  // "a 256-word instruction macro 2,560" is the only figure for a run on
  // instruction macros alone, so it is checked as a lower bound.
  localparam int INSTR_RUN_MIN = 2560;

  // Cycles allowed from done read over the TAP to the ports opening
  localparam int REOPEN_LIMIT = 200;

  // Clocks

  real period_ns = 8.333;
  logic clk = 0;
  logic apb_pclk = 0;
  logic tap_tck = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD_NS / 2.0) tap_tck = ~tap_tck;

  // Inputs, idle unless a check needs them

  logic rst_n = 0;
  logic apb_presetn = 0;
  logic tap_trst_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;

  logic [3:0] pe_if_valid = '0;
  logic [3:0] pe_if_thread = '0;
  logic [27:0] pe_if_pc = '0;
  logic [3:0] pe_op_valid_a = '0;
  logic [3:0] pe_op_valid_b = '0;
  logic [3:0] pe_op_thread = '0;
  logic [51:0] pe_op_addr_a = '0;
  logic [51:0] pe_op_addr_b = '0;
  logic [3:0] pe_wb_valid = '0;
  logic [51:0] pe_wb_addr = '0;
  logic [127:0] pe_wb_data = '0;

  logic mbx_n_in_valid = 0;
  logic [31:0] mbx_n_in_data = '0;
  logic mbx_n_out_ready = 0;
  logic mbx_e_in_valid = 0;
  logic [31:0] mbx_e_in_data = '0;
  logic mbx_e_out_ready = 0;
  logic mbx_w_in_valid = 0;
  logic [31:0] mbx_w_in_data = '0;
  logic mbx_w_out_ready = 0;

  logic ldr_valid = 0;
  logic ldr_ibank = 0;
  logic [11:0] ldr_addr = '0;
  logic [47:0] ldr_data = '0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  logic tap_tms = 1;
  logic tap_tdi = 0;

  // Outputs

  logic [3:0] pe_if_stall;
  logic [3:0] pe_if_rvalid;
  logic [191:0] pe_if_rdata;
  logic [3:0] pe_op_stall;
  logic [3:0] pe_op_blocked;
  logic [3:0] pe_op_rvalid;
  logic [127:0] pe_op_rdata_a;
  logic [127:0] pe_op_rdata_b;
  logic [3:0] pe_wb_stall;
  logic [3:0] pe_wb_blocked;
  logic mbx_n_in_ready;
  logic mbx_n_out_valid;
  logic [31:0] mbx_n_out_data;
  logic mbx_e_in_ready;
  logic mbx_e_out_valid;
  logic [31:0] mbx_e_out_data;
  logic mbx_w_in_ready;
  logic mbx_w_out_valid;
  logic [31:0] mbx_w_out_data;
  logic ldr_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tdo;
  logic [7:0] scan_out;

  lmem_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .pe_if_valid(pe_if_valid),
    .pe_if_thread(pe_if_thread),
    .pe_if_pc(pe_if_pc),
    .pe_if_stall(pe_if_stall),
    .pe_if_rvalid(pe_if_rvalid),
    .pe_if_rdata(pe_if_rdata),
    .pe_op_valid_a(pe_op_valid_a),
    .pe_op_valid_b(pe_op_valid_b),
    .pe_op_thread(pe_op_thread),
    .pe_op_addr_a(pe_op_addr_a),
    .pe_op_addr_b(pe_op_addr_b),
    .pe_op_stall(pe_op_stall),
    .pe_op_blocked(pe_op_blocked),
    .pe_op_rvalid(pe_op_rvalid),
    .pe_op_rdata_a(pe_op_rdata_a),
    .pe_op_rdata_b(pe_op_rdata_b),
    .pe_wb_valid(pe_wb_valid),
    .pe_wb_addr(pe_wb_addr),
    .pe_wb_data(pe_wb_data),
    .pe_wb_stall(pe_wb_stall),
    .pe_wb_blocked(pe_wb_blocked),
    .mbx_n_in_valid(mbx_n_in_valid),
    .mbx_n_in_data(mbx_n_in_data),
    .mbx_n_in_ready(mbx_n_in_ready),
    .mbx_n_out_valid(mbx_n_out_valid),
    .mbx_n_out_data(mbx_n_out_data),
    .mbx_n_out_ready(mbx_n_out_ready),
    .mbx_e_in_valid(mbx_e_in_valid),
    .mbx_e_in_data(mbx_e_in_data),
    .mbx_e_in_ready(mbx_e_in_ready),
    .mbx_e_out_valid(mbx_e_out_valid),
    .mbx_e_out_data(mbx_e_out_data),
    .mbx_e_out_ready(mbx_e_out_ready),
    .mbx_w_in_valid(mbx_w_in_valid),
    .mbx_w_in_data(mbx_w_in_data),
    .mbx_w_in_ready(mbx_w_in_ready),
    .mbx_w_out_valid(mbx_w_out_valid),
    .mbx_w_out_data(mbx_w_out_data),
    .mbx_w_out_ready(mbx_w_out_ready),
    .ldr_valid(ldr_valid),
    .ldr_ready(ldr_ready),
    .ldr_ibank(ldr_ibank),
    .ldr_addr(ldr_addr),
    .ldr_data(ldr_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Verdict

  string test_name = "";
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (test %s, %0.3f ns)", message, test_name, $realtime);
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  function automatic void finish();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  endfunction

  // Core port state

  function automatic bit ports_closed();
    return pe_if_stall === 4'hF && pe_op_stall === 4'hF && pe_wb_stall === 4'hF && pe_op_blocked === 4'h0 &&
           pe_wb_blocked === 4'h0 && ldr_ready === 1'b0 &&
           {mbx_n_in_ready, mbx_e_in_ready, mbx_w_in_ready} === 3'b000 &&
           {mbx_n_out_valid, mbx_e_out_valid, mbx_w_out_valid} === 3'b000;
  endfunction

  // Open with nothing presented: empty input registers, room in the loader
  // buffer and the inbound FIFOs, no outbound word
  function automatic bit ports_idle();
    return pe_if_stall === 4'h0 && pe_op_stall === 4'h0 && pe_wb_stall === 4'h0 && pe_op_blocked === 4'h0 &&
           pe_wb_blocked === 4'h0 && ldr_ready === 1'b1 &&
           {mbx_n_in_ready, mbx_e_in_ready, mbx_w_in_ready} === 3'b111 &&
           {mbx_n_out_valid, mbx_e_out_valid, mbx_w_out_valid} === 3'b000;
  endfunction

  function automatic string port_values();
    return $sformatf("if_stall %h op_stall %h wb_stall %h op_blocked %h wb_blocked %h ldr_ready %b in_ready %b out_valid %b",
                     pe_if_stall, pe_op_stall, pe_wb_stall, pe_op_blocked, pe_wb_blocked, ldr_ready,
                     {mbx_n_in_ready, mbx_e_in_ready, mbx_w_in_ready},
                     {mbx_n_out_valid, mbx_e_out_valid, mbx_w_out_valid});
  endfunction

  // Port watch
  // Samples the ports just before every rising edge of clk. While a run is
  // timed it counts closed cycles from the first closed one to the first open
  // one, and the window must begin with the ports open.

  bit seen_idle = 0;
  bit timing = 0;
  bit timed_open = 0;
  bit reopened = 0;
  bit mixed_reported = 0;
  int closed_cycles = 0;

  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 2.0 - 0.05);
      if (rst_n === 1'b1 && ports_idle())
        seen_idle = 1;
      if (timing && !reopened) begin
        if (ports_closed()) begin
          if (!timed_open && closed_cycles == 0 && !mixed_reported) begin
            fail("core ports already closed when a timed BIST run was started");
            mixed_reported = 1;
          end
          closed_cycles++;
        end else if (ports_idle()) begin
          if (closed_cycles > 0)
            reopened = 1;
          else
            timed_open = 1;
        end else if (!mixed_reported) begin
          // every port closes and opens at one edge
          fail($sformatf("core ports neither open nor closed in a timed BIST run: %s", port_values()));
          mixed_reported = 1;
        end
      end
    end
  end

  always @(negedge rst_n or negedge apb_presetn or negedge tap_trst_n)
    if (timing)
      fail($sformatf("reset fell while a BIST run was timed (rst_n %b, apb_presetn %b, tap_trst_n %b)", rst_n,
                     apb_presetn, tap_trst_n));

  // TAP master
  // TMS and TDI change on the falling edge of TCK, and TDO is read just
  // before the rising edge.

  task automatic tap_cycle(bit tms, bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD_NS / 2.0 - 1.0);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle();
    bit tdo;
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_ir(logic [3:0] code);
    bit tdo;
    logic [3:0] captured;
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %b, expected 0101", captured));
  endtask

  task automatic tap_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  // Pulses tap_trst_n and returns in Run-Test/Idle. The idle cycle first
  // keeps the reset clear of the Update-DR edge of a scan just before it. The
  // TAP then holds Test-Logic-Reset for two rising edges after the release.
  task automatic tap_trst();
    bit tdo;
    tap_idle();
    tap_trst_n = 0;
    repeat (2) @(negedge tap_tck);
    tap_tms = 1;
    tap_trst_n = 1;
    repeat (2) tap_cycle(1, 0, tdo);
    tap_idle();
  endtask

  // BIST over the TAP

  task automatic check_status(logic [11:0] mask, string after);
    logic [31:0] status;
    tap_ir(IR_BIST_STATUS);
    tap_dr(14, '0, status);
    if (status[13:0] !== {mask, 2'b10})
      fail($sformatf("BIST_STATUS reads pass %03h done %b running %b %s, expected pass %03h done 1 running 0",
                     status[13:2], status[1], status[0], after, mask));
  endtask

  // Reads BIST_CTRL and updates it with the next value
  task automatic check_bist_ctrl(logic [11:0] mask, bit start, string after, logic [11:0] next_mask,
                                 bit next_start);
    logic [31:0] captured;
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {19'b0, next_mask, next_start}, captured);
    if (captured[12:1] !== mask || captured[0] !== start)
      fail($sformatf("BIST_CTRL reads mask %03h start %b %s, expected mask %03h start %b", captured[12:1],
                     captured[0], after, mask, start));
  endtask

  task automatic bist_start(logic [11:0] mask);
    logic [31:0] captured;
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {19'b0, mask, 1'b0}, captured);
    tap_dr(13, {19'b0, mask, 1'b1}, captured);
    if (captured[12:1] !== mask || captured[0] !== 1'b0)
      fail($sformatf("BIST_CTRL reads mask %03h start %b before start, expected mask %03h start 0",
                     captured[12:1], captured[0], mask));
  endtask

  // Start low again, so that the next run can load its mask
  task automatic bist_stop(logic [11:0] mask);
    logic [31:0] captured;
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {19'b0, mask, 1'b0}, captured);
  endtask

  task automatic expect_running(logic [11:0] mask, string when);
    logic [31:0] status;
    tap_ir(IR_BIST_STATUS);
    tap_dr(14, '0, status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST_STATUS reads %04h %s of a run with mask %03h, expected running 1", status[13:0], when,
                     mask));
  endtask

  // About 1.5 us a poll, so 150 polls cover three times the longest run
  task automatic poll_done(logic [11:0] mask);
    logic [31:0] status;
    tap_ir(IR_BIST_STATUS);
    for (int poll = 0; poll < 150; poll++) begin
      tap_dr(14, '0, status);
      if (status[1] === 1'b1 && status[0] === 1'b0)
        return;
      repeat (10) @(negedge tap_tck);
    end
    fail($sformatf("BIST never reported done in a run with mask %03h", mask));
  endtask

  // Run length at the core ports

  task automatic timed_run(logic [11:0] mask);
    if (!seen_idle)
      fail("core ports never seen open and idle after reset, so the run can't be timed");
    if (rst_n !== 1'b1 || apb_presetn !== 1'b1 || tap_trst_n !== 1'b1)
      fail("a reset is low at the start of a timed BIST run");
    closed_cycles = 0;
    timed_open = 0;
    reopened = 0;
    mixed_reported = 0;
    timing = 1;

    bist_start(mask);
    poll_done(mask);
    for (int wait_cycle = 0; wait_cycle < REOPEN_LIMIT && !reopened; wait_cycle++)
      @(negedge clk);
    timing = 0;

    if (!reopened)
      fail($sformatf("core ports %s in a BIST run with mask %03h", closed_cycles == 0 ? "never closed" :
                     $sformatf("still closed %0d cycles after done", REOPEN_LIMIT), mask));
    else begin
      note($sformatf("core ports closed for %0d cycles in a BIST run with mask %03h", closed_cycles, mask));
      if (mask[7:0] != 0 && (closed_cycles < DATA_RUN_MIN || closed_cycles > DATA_RUN_MAX))
        fail($sformatf("core ports closed for %0d cycles in a BIST run with mask %03h, expected %0d to %0d",
                       closed_cycles, mask, DATA_RUN_MIN, DATA_RUN_MAX));
      if (mask[7:0] == 0 && closed_cycles < INSTR_RUN_MIN)
        fail($sformatf("core ports closed for %0d cycles in a BIST run with mask %03h, expected at least %0d",
                       closed_cycles, mask, INSTR_RUN_MIN));
    end
    check_status(mask, $sformatf("after a run with mask %03h", mask));
    bist_stop(mask);
  endtask

  // Tests

  task automatic start_up();
    repeat (8) @(negedge clk);
    @(negedge tap_tck);
    rst_n = 1;
    apb_presetn = 1;
    tap_trst_n = 1;
    for (int wait_cycle = 0; wait_cycle < 100 && !seen_idle; wait_cycle++)
      @(negedge clk);
    if (!seen_idle)
      fail($sformatf("core ports not open and idle 100 cycles after reset: %s", port_values()));
  endtask

  task automatic test_bist_ctrl();
    logic [31:0] captured;
    bit tdo;

    // identity and bypass
    repeat (2) tap_cycle(1, 0, tdo);
    tap_idle();
    tap_dr(32, 32'hFFFF_FFFF, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h after Test-Logic-Reset, expected %08h", captured, IDCODE_VALUE));
    tap_ir(IR_BYPASS);
    tap_dr(8, 32'h0000_00A5, captured);
    if (captured[7:0] !== 8'h4A)
      fail($sformatf("BYPASS (IR 1111) shifted %02h for a5, expected 4a", captured[7:0]));
    tap_ir(IR_UNLISTED);
    tap_dr(8, 32'h0000_005A, captured);
    if (captured[7:0] !== 8'hB4)
      fail($sformatf("BYPASS (IR 0011) shifted %02h for 5a, expected b4", captured[7:0]));

    // BIST_CTRL held through scans of the other registers. Ones are shifted
    // in, so a mask that took the shifted bits would read fff.
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {19'b0, 12'h6C9, 1'b0}, captured);
    tap_ir(IR_IDCODE);
    tap_dr(32, 32'hFFFF_FFFF, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", captured, IDCODE_VALUE));
    check_bist_ctrl(12'h6C9, 0, "after an IDCODE scan", 12'h9A6, 0);

    tap_ir(IR_BIST_STATUS);
    tap_dr(14, 32'h3FFF, captured);
    if (captured[13:0] !== 14'h0)
      fail($sformatf("BIST_STATUS reads %04h before any run, expected 0000", captured[13:0]));
    check_bist_ctrl(12'h9A6, 0, "after a BIST_STATUS scan", 12'h3C5, 0);

    tap_ir(IR_BYPASS);
    tap_dr(16, 32'hFFFF, captured);
    if (captured[15:0] !== 16'hFFFE)
      fail($sformatf("BYPASS shifted %04h for ffff, expected fffe", captured[15:0]));
    check_bist_ctrl(12'h3C5, 0, "after a BYPASS scan", 12'h5A6, 0);

    tap_ir(IR_IDCODE);
    check_bist_ctrl(12'h5A6, 0, "after an IR scan", 12'h639, 0);

    // and through both TAP resets
    tap_trst();
    check_bist_ctrl(12'h639, 0, "after tap_trst_n", 12'hC36, 0);
    tap_reset();
    check_bist_ctrl(12'hC36, 0, "after Test-Logic-Reset through TMS", 12'hFFF, 0);

    // run on every macro, then updates with start still 1
    bist_start(12'hFFF);
    poll_done(12'hFFF);
    check_status(12'hFFF, "after a run with mask fff");
    check_bist_ctrl(12'hFFF, 1, "after a run", 12'h3C3, 1);
    check_bist_ctrl(12'hFFF, 1, "after an update with start already 1", 12'hFFF, 1);
    bist_stop(12'hFFF);

    // updates in a run on the instruction macros
    bist_start(12'hF00);
    check_bist_ctrl(12'hF00, 1, "in a run", 12'h0A5, 1);
    check_bist_ctrl(12'hF00, 1, "after an update with start 1 in a run", 12'hF00, 1);
    expect_running(12'hF00, "after two updates at the start");
    poll_done(12'hF00);
    check_status(12'hF00, "after a run with mask f00");

    // tap_trst_n after the run, with start still 1
    tap_trst();
    check_bist_ctrl(12'hF00, 0, "after tap_trst_n with start 1", 12'hF00, 0);
    check_status(12'hF00, "after tap_trst_n with start 1");

    // tap_trst_n in a run on data macros 0 to 3
    bist_start(12'h00F);
    repeat (1000) @(negedge clk);
    expect_running(12'h00F, "1000 cycles into");
    tap_trst();
    check_bist_ctrl(12'h00F, 0, "after tap_trst_n in a run", 12'h00F, 0);
    poll_done(12'h00F);
    check_status(12'h00F, "after a run with mask 00f and tap_trst_n in it");
  endtask

  task automatic test_bist_length();
    bit tdo;
    repeat (2) tap_cycle(1, 0, tdo);
    tap_idle();
    timed_run(12'hFFF);
    timed_run(12'h00F);
    timed_run(12'hF00);
  endtask

  // Run selection and watchdog

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "bist_ctrl": test_bist_ctrl();
      "bist_length": test_bist_length();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish();
  end

  initial begin
    #(1_000_000.0);
    fail("watchdog: the run did not finish in 1 ms of simulated time");
    finish();
  end

endmodule
