// Four-state check of the tile's control outputs from power-up with unknown inputs
module lmem_tile_xcheck_tb;

  localparam real PERIOD_NS = 8.333;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;

  logic clk = 0;
  logic apb_pclk = 0;
  logic tap_tck = 0;
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD_NS / 2.0) tap_tck = ~tap_tck;

  // Every input starts unknown, and the resets fall first. scan_en and
  // scan_mode are held at 0 from power-up, as in functional use, because the
  // reset sampling flops are scan flops and take rst_n only with scan_en at 0.
  logic          rst_n = 'x;
  logic [3:0]    pe_if_valid = 'x;
  logic [3:0]    pe_if_thread = 'x;
  logic [27:0]   pe_if_pc = 'x;
  logic [3:0]    pe_op_valid_a = 'x;
  logic [3:0]    pe_op_valid_b = 'x;
  logic [3:0]    pe_op_thread = 'x;
  logic [51:0]   pe_op_addr_a = 'x;
  logic [51:0]   pe_op_addr_b = 'x;
  logic [3:0]    pe_wb_valid = 'x;
  logic [51:0]   pe_wb_addr = 'x;
  logic [127:0]  pe_wb_data = 'x;
  logic [2:0]    mbx_in_valid = 'x;
  logic [95:0]   mbx_in_data = 'x;
  logic [2:0]    mbx_out_ready = 'x;
  logic          ldr_valid = 'x;
  logic          ldr_ibank = 'x;
  logic [11:0]   ldr_addr = 'x;
  logic [47:0]   ldr_data = 'x;
  logic          apb_presetn = 'x;
  logic          apb_psel = 'x;
  logic          apb_penable = 'x;
  logic          apb_pwrite = 'x;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  logic          tap_trst_n = 'x;
  logic          tap_tms = 'x;
  logic          tap_tdi = 'x;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = 'x;

  wire [3:0]     pe_if_stall;
  wire [3:0]     pe_if_rvalid;
  wire [191:0]   pe_if_rdata;
  wire [3:0]     pe_op_stall;
  wire [3:0]     pe_op_blocked;
  wire [3:0]     pe_op_rvalid;
  wire [127:0]   pe_op_rdata_a;
  wire [127:0]   pe_op_rdata_b;
  wire [3:0]     pe_wb_stall;
  wire [3:0]     pe_wb_blocked;
  wire [2:0]     mbx_in_ready;
  wire [2:0]     mbx_out_valid;
  wire [95:0]    mbx_out_data;
  wire           ldr_ready;
  wire [31:0]    apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           tap_tdo;
  wire [7:0]     scan_out;

  lmem_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pe_if_valid    (pe_if_valid),
    .pe_if_thread   (pe_if_thread),
    .pe_if_pc       (pe_if_pc),
    .pe_if_stall    (pe_if_stall),
    .pe_if_rvalid   (pe_if_rvalid),
    .pe_if_rdata    (pe_if_rdata),
    .pe_op_valid_a  (pe_op_valid_a),
    .pe_op_valid_b  (pe_op_valid_b),
    .pe_op_thread   (pe_op_thread),
    .pe_op_addr_a   (pe_op_addr_a),
    .pe_op_addr_b   (pe_op_addr_b),
    .pe_op_stall    (pe_op_stall),
    .pe_op_blocked  (pe_op_blocked),
    .pe_op_rvalid   (pe_op_rvalid),
    .pe_op_rdata_a  (pe_op_rdata_a),
    .pe_op_rdata_b  (pe_op_rdata_b),
    .pe_wb_valid    (pe_wb_valid),
    .pe_wb_addr     (pe_wb_addr),
    .pe_wb_data     (pe_wb_data),
    .pe_wb_stall    (pe_wb_stall),
    .pe_wb_blocked  (pe_wb_blocked),
    .mbx_n_in_valid (mbx_in_valid[0]),
    .mbx_n_in_data  (mbx_in_data[31:0]),
    .mbx_n_in_ready (mbx_in_ready[0]),
    .mbx_n_out_valid(mbx_out_valid[0]),
    .mbx_n_out_data (mbx_out_data[31:0]),
    .mbx_n_out_ready(mbx_out_ready[0]),
    .mbx_e_in_valid (mbx_in_valid[1]),
    .mbx_e_in_data  (mbx_in_data[63:32]),
    .mbx_e_in_ready (mbx_in_ready[1]),
    .mbx_e_out_valid(mbx_out_valid[1]),
    .mbx_e_out_data (mbx_out_data[63:32]),
    .mbx_e_out_ready(mbx_out_ready[1]),
    .mbx_w_in_valid (mbx_in_valid[2]),
    .mbx_w_in_data  (mbx_in_data[95:64]),
    .mbx_w_in_ready (mbx_in_ready[2]),
    .mbx_w_out_valid(mbx_out_valid[2]),
    .mbx_w_out_data (mbx_out_data[95:64]),
    .mbx_w_out_ready(mbx_out_ready[2]),
    .ldr_valid      (ldr_valid),
    .ldr_ready      (ldr_ready),
    .ldr_ibank      (ldr_ibank),
    .ldr_addr       (ldr_addr),
    .ldr_data       (ldr_data),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Checks
  int cycle = 0;
  int failures = 0;
  int first_failure = -1;
  int last_failure = -1;
  int core_checks = 0;
  int apb_checks = 0;
  int tap_checks = 0;
  int opened = -1;
  int op_returns = 0;
  int refusals = 0;
  int apb_answers = 0;
  bit check_core = 0;
  bit check_scan_out = 1;
  bit traffic = 0;

  task automatic report(input string name, input integer value);
    failures = failures + 1;
    if (first_failure < 0)
      first_failure = cycle;
    last_failure = cycle;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s is %b", cycle, name, value);
  endtask

  always @(posedge clk)
    cycle = cycle + 1;

  // The core's outputs are undefined until the third rising edge of clk
  // after rst_n falls, here the third edge from time 0
  always @(negedge clk) begin
    if (cycle >= 3)
      check_core = 1;
    if (check_core) begin
      core_checks = core_checks + 1;
      if ($isunknown(pe_if_stall)) report("pe_if_stall", pe_if_stall);
      if ($isunknown(pe_if_rvalid)) report("pe_if_rvalid", pe_if_rvalid);
      if ($isunknown(pe_op_stall)) report("pe_op_stall", pe_op_stall);
      if ($isunknown(pe_op_blocked)) report("pe_op_blocked", pe_op_blocked);
      if ($isunknown(pe_op_rvalid)) report("pe_op_rvalid", pe_op_rvalid);
      if ($isunknown(pe_wb_stall)) report("pe_wb_stall", pe_wb_stall);
      if ($isunknown(pe_wb_blocked)) report("pe_wb_blocked", pe_wb_blocked);
      if ($isunknown(mbx_in_ready)) report("mbx_*_in_ready", mbx_in_ready);
      if ($isunknown(mbx_out_valid)) report("mbx_*_out_valid", mbx_out_valid);
      if ($isunknown(ldr_ready)) report("ldr_ready", ldr_ready);
      if (check_scan_out && $isunknown(scan_out)) report("scan_out", scan_out);
      if (opened < 0 && pe_op_stall === 4'h0)
        opened = cycle;
    end
  end

  // APB and TAP outputs are reset asynchronously, so they are judged from the start
  always @(negedge apb_pclk) begin
    apb_checks = apb_checks + 1;
    if ($isunknown(apb_pready)) report("apb_pready", apb_pready);
    if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
  end

  always @(posedge tap_tck) begin
    tap_checks = tap_checks + 1;
    if ($isunknown(tap_tdo)) report("tap_tdo", tap_tdo);
  end

  // Requests: valid bits, addresses and threads are known, data stays unknown
  integer seed = 7;
  reg [3:0] wb_hold = 0;
  reg [3:0] op_hold = 0;
  reg [3:0] if_hold = 0;
  reg [2:0] in_hold = 0;
  reg       ldr_hold = 0;

  function automatic [12:0] random_address(input integer lane, input bit read);
    integer kind;
    kind = $unsigned($random(seed)) % 8;
    case (kind)
      0, 1, 2: random_address = {1'b0, 3'(lane), 9'($unsigned($random(seed)) % 512)};
      3:       random_address = {1'b1, 4'b0, 2'b00, read ? 3'(lane) : 3'($unsigned($random(seed)) % 8),
                                 3'($unsigned($random(seed)) % 8)};
      4, 5:    random_address = {1'b1, 4'b0, 2'b01, 4'b0, 2'($unsigned($random(seed)) % 3)};
      6:       random_address = {1'b1, 4'b0, 2'b10, 6'($unsigned($random(seed)))};
      default: random_address = {1'b1, 4'b0, 2'b01, 4'b0, 2'b11};
    endcase
  endfunction

  always @(negedge clk) begin
    if (traffic) begin
      for (integer lane = 0; lane < 4; lane = lane + 1) begin
        // writebacks
        if (!wb_hold[lane] && $unsigned($random(seed)) % 3 == 0) begin
          wb_hold[lane] = 1;
          pe_wb_valid[lane] = 1;
          pe_wb_addr[lane * 13 +: 13] = random_address(lane, 0);
        end
        if (wb_hold[lane] && pe_wb_stall[lane] === 1'b0)
          wb_hold[lane] = 0;
        else if (!wb_hold[lane])
          pe_wb_valid[lane] = 0;

        // operand reads, thread k on lane k
        if (!op_hold[lane] && $unsigned($random(seed)) % 3 == 0) begin
          op_hold[lane] = 1;
          pe_op_valid_a[lane] = 1;
          pe_op_valid_b[lane] = $random(seed);
          pe_op_thread[lane] = 0;
          pe_op_addr_a[lane * 13 +: 13] = random_address(lane, 1);
          pe_op_addr_b[lane * 13 +: 13] = random_address(lane, 1);
        end
        if (op_hold[lane] && pe_op_stall[lane] === 1'b0)
          op_hold[lane] = 0;
        else if (!op_hold[lane]) begin
          pe_op_valid_a[lane] = 0;
          pe_op_valid_b[lane] = 0;
        end

        // fetches
        if (!if_hold[lane] && $unsigned($random(seed)) % 2 == 0) begin
          if_hold[lane] = 1;
          pe_if_valid[lane] = 1;
          pe_if_thread[lane] = $random(seed);
          pe_if_pc[lane * 7 +: 7] = $random(seed);
        end
        if (if_hold[lane] && pe_if_stall[lane] === 1'b0)
          if_hold[lane] = 0;
        else if (!if_hold[lane])
          pe_if_valid[lane] = 0;
      end

      // neighbors offer unknown words and take words at random
      for (integer link = 0; link < 3; link = link + 1) begin
        if (!in_hold[link] && $unsigned($random(seed)) % 4 == 0) begin
          in_hold[link] = 1;
          mbx_in_valid[link] = 1;
        end
        if (in_hold[link] && mbx_in_ready[link] === 1'b1)
          in_hold[link] = 0;
        else if (!in_hold[link])
          mbx_in_valid[link] = 0;
        mbx_out_ready[link] = $random(seed);
      end

      // loader writes of unknown words
      if (!ldr_hold && $unsigned($random(seed)) % 4 == 0) begin
        ldr_hold = 1;
        ldr_valid = 1;
        ldr_ibank = $random(seed);
        ldr_addr = $random(seed);
      end
      if (ldr_hold && ldr_ready === 1'b1)
        ldr_hold = 0;
      else if (!ldr_hold)
        ldr_valid = 0;
    end
  end

  always @(negedge clk) begin
    if (traffic) begin
      for (integer lane = 0; lane < 4; lane = lane + 1) begin
        if (pe_op_rvalid[lane] === 1'b1)
          op_returns = op_returns + 1;
        if (pe_op_blocked[lane] === 1'b1 || pe_wb_blocked[lane] === 1'b1)
          refusals = refusals + 1;
      end
    end
  end

  // APB reads of every register, and a write of unknown data to read-only ID
  task automatic apb_access(input bit write, input [11:0] address);
    integer waited;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 40) begin
      @(negedge apb_pclk);
      waited = waited + 1;
    end
    if (apb_pready !== 1'b1) begin
      failures = failures + 1;
      $display("FAIL: APB access to %03h not answered", address);
    end else
      apb_answers = apb_answers + 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
  endtask

  // TAP scans with unknown TDI: IDCODE, then BIST_STATUS
  task automatic tap_step(input bit tms, input logic tdi = 1'bx);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  task automatic tap_scan_dr(input integer length);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    repeat (length - 1) tap_step(0);
    tap_step(1);
    tap_step(1);
    tap_step(0);
  endtask

  task automatic tap_load_ir(input [3:0] code);
    tap_step(1);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (integer index = 0; index < 4; index = index + 1)
      tap_step(index == 3, code[index]);
    tap_step(1);
    tap_step(0);
  endtask

  initial begin
    if ($test$plusargs("netlist"))
      check_scan_out = 0;

    // Resets fall 1 ns in, so that their asynchronous parts see an edge
    #1.0;
    rst_n = 0;
    apb_presetn = 0;
    tap_trst_n = 0;

    // reset with unknown inputs
    wait (cycle == 3);
    @(negedge clk);
    tap_tms = 1;
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1;
    apb_presetn = 1;
    tap_trst_n = 1;
    pe_if_valid = 0;
    pe_op_valid_a = 0;
    pe_op_valid_b = 0;
    pe_wb_valid = 0;
    mbx_in_valid = 0;
    ldr_valid = 0;
    apb_psel = 0;
    apb_penable = 0;

    // idle with everything else unknown
    wait (cycle == RESET_CYCLES + IDLE_CYCLES);
    if (opened < 0) begin
      failures = failures + 1;
      $display("FAIL: ports never opened");
    end

    // traffic
    @(negedge clk);
    traffic = 1;
    fork
      begin
        apb_access(0, 12'h000);
        apb_access(0, 12'h004);
        apb_access(0, 12'h008);
        apb_access(0, 12'h00C);
        apb_access(0, 12'h010);
        for (integer thread = 0; thread < 8; thread = thread + 1)
          apb_access(0, 12'h040 + 12'(4 * thread));
        apb_access(0, 12'h0F0);
        apb_access(1, 12'h000);
      end
      begin
        tap_step(0);
        tap_scan_dr(32);
        tap_load_ir(4'b1001);
        tap_scan_dr(14);
        tap_load_ir(4'b1111);
        tap_step(1);
        tap_step(1);
        tap_step(1);
        tap_step(1);
        tap_step(1);
      end
    join
    wait (cycle >= RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES);
    traffic = 0;
    @(negedge clk);

    $display("ports open at cycle %0d; %0d core, %0d APB and %0d TCK cycles judged; %0d operand returns, %0d refusals, %0d APB answers",
             opened, core_checks, apb_checks, tap_checks, op_returns, refusals, apb_answers);
    if (!check_scan_out)
      $display("scan_out not judged in a netlist");
    if (op_returns < 50 || apb_answers < 15) begin
      failures = failures + 1;
      $display("FAIL: too little traffic");
    end
    if (failures == 0)
      $display("PASS");
    else if (first_failure >= 0)
      $display("FAIL: %0d failures, unknown outputs in cycles %0d to %0d", failures, first_failure, last_failure);
    else
      $display("FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(PERIOD_NS * (RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES + 2000));
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
