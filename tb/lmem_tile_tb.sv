// Self-checking top-level testbench of lmem_tile
module lmem_tile_tb;
  import lmem_ref_model::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int OP_BOUND = 8;
  localparam int WB_BOUND = 8;
  localparam int LOADER_DRAIN = 12;
  localparam int APB_OPEN_EDGES = 3;
  // about 5 wait states for an access, plus an abandoned handshake and two
  // synchronizers after apb_presetn
  localparam int APB_RESET_WAIT = 16;

  typedef enum int { GEN_NONE, GEN_WORKLOAD, GEN_RANDOM } generator_e;
  typedef enum int { PHASE_NORMAL, PHASE_ENTER, PHASE_FORCED, PHASE_OPENING } phase_e;
  typedef enum int { RESULT_PENDING, RESULT_DONE, RESULT_REFUSED, RESULT_LOST, RESULT_WITHDRAWN } result_e;

  typedef struct packed {
    bit thread;
    logic [6:0] pc;
    int id;
  } fetch_request_t;

  typedef struct packed {
    bit ibank;
    logic [11:0] addr;
    logic [47:0] data;
  } loader_request_t;

  typedef struct packed {
    int due;
    int id;
    operand_expect_t expect_a;
    operand_expect_t expect_b;
  } op_return_t;

  typedef struct packed {
    int due;
    int id;
    int row;
    int low;
    int high;
  } fetch_return_t;

  // Clocks and ports

  real period_ns = 8.333;
  logic clk = 0;
  logic apb_pclk = 0;
  logic tap_tck = 0;

  logic rst_n = 0;
  logic [3:0] pe_if_valid = '0;
  logic [3:0] pe_if_thread = '0;
  logic [27:0] pe_if_pc = '0;
  wire [3:0] pe_if_stall;
  wire [3:0] pe_if_rvalid;
  wire [191:0] pe_if_rdata;
  logic [3:0] pe_op_valid_a = '0;
  logic [3:0] pe_op_valid_b = '0;
  logic [3:0] pe_op_thread = '0;
  logic [51:0] pe_op_addr_a = '0;
  logic [51:0] pe_op_addr_b = '0;
  wire [3:0] pe_op_stall;
  wire [3:0] pe_op_blocked;
  wire [3:0] pe_op_rvalid;
  wire [127:0] pe_op_rdata_a;
  wire [127:0] pe_op_rdata_b;
  logic [3:0] pe_wb_valid = '0;
  logic [51:0] pe_wb_addr = '0;
  logic [127:0] pe_wb_data = '0;
  wire [3:0] pe_wb_stall;
  wire [3:0] pe_wb_blocked;
  logic [2:0] mbx_in_valid = '0;
  logic [31:0] mbx_in_data[3] = '{default: '0};
  wire [2:0] mbx_in_ready;
  wire [2:0] mbx_out_valid;
  wire [31:0] mbx_out_data[3];
  logic [2:0] mbx_out_ready = '0;
  logic ldr_valid = 0;
  wire ldr_ready;
  logic ldr_ibank = 0;
  logic [11:0] ldr_addr = '0;
  logic [47:0] ldr_data = '0;
  logic apb_presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tap_trst_n = 0;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  wire tap_tdo;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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
    .mbx_n_in_valid(mbx_in_valid[0]),
    .mbx_n_in_data(mbx_in_data[0]),
    .mbx_n_in_ready(mbx_in_ready[0]),
    .mbx_n_out_valid(mbx_out_valid[0]),
    .mbx_n_out_data(mbx_out_data[0]),
    .mbx_n_out_ready(mbx_out_ready[0]),
    .mbx_e_in_valid(mbx_in_valid[1]),
    .mbx_e_in_data(mbx_in_data[1]),
    .mbx_e_in_ready(mbx_in_ready[1]),
    .mbx_e_out_valid(mbx_out_valid[1]),
    .mbx_e_out_data(mbx_out_data[1]),
    .mbx_e_out_ready(mbx_out_ready[1]),
    .mbx_w_in_valid(mbx_in_valid[2]),
    .mbx_w_in_data(mbx_in_data[2]),
    .mbx_w_in_ready(mbx_in_ready[2]),
    .mbx_w_out_valid(mbx_out_valid[2]),
    .mbx_w_out_data(mbx_out_data[2]),
    .mbx_w_out_ready(mbx_out_ready[2]),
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

  realtime last_rise = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk)
        last_rise = $realtime;
      clk = ~clk;
    end
  end

  always #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD_NS / 2.0) tap_tck = ~tap_tck;

  // Bench state

  lmem_model model = new();
  string test_name = "";
  int cycle = 0;
  int failures = 0;
  int next_id = 1;
  bit trace = 0;

  // rst_n is low from time 0, which counts as a fall before the first edge
  phase_e phase = PHASE_ENTER;
  bit in_reset = 1;
  bit released = 0;
  bit reset_applied = 0;
  int fall_cycle = -1;
  int rise_cycle = 0;
  int open_cycle = -1;
  bit open_mark = 0;
  int apb_rises_open = 0;
  bit open_presented = 0;
  bit bist_relax = 0;
  bit expect_closed = 0;

  // Per-lane and per-link queues live in objects reached through a handle
  // variable, to keep clear of Verilator's handling of queue arrays.
  class lane_queues;
    op_request_t op_queue[$];
    op_request_t op_retry[$];
    int op_retry_at[$];
    op_return_t op_returns[$];
    wb_request_t wb_queue[$];
    wb_request_t wb_retry[$];
    int wb_retry_at[$];
    fetch_request_t if_queue[$];
    fetch_return_t if_returns[$];
  endclass

  class link_queues;
    logic [31:0] offered[$];
    logic [31:0] delivered[$];
  endclass

  lane_queues lanes[LANES];
  link_queues links[LINKS];

  // operand lanes
  bit op_in_valid[LANES] = '{default: 0};
  op_request_t op_in[LANES] = '{default: '0};
  bit op_reg_valid[LANES] = '{default: 0};
  op_request_t op_reg[LANES] = '{default: '0};
  int op_reg_entry[LANES] = '{default: 0};
  bit op_reg_exempt[LANES] = '{default: 0};
  generator_e op_gen[LANES] = '{default: GEN_NONE};

  // writeback lanes
  bit wb_in_valid[LANES] = '{default: 0};
  wb_request_t wb_in[LANES] = '{default: '0};
  bit wb_reg_valid[LANES] = '{default: 0};
  wb_request_t wb_reg[LANES] = '{default: '0};
  int wb_reg_entry[LANES] = '{default: 0};
  bit wb_reg_exempt[LANES] = '{default: 0};
  bit wb_withdraw[LANES] = '{default: 0};
  generator_e wb_gen[LANES] = '{default: GEN_NONE};

  // fetch lanes
  bit if_in_valid[LANES] = '{default: 0};
  fetch_request_t if_in[LANES] = '{default: '0};
  bit if_reg_valid[LANES] = '{default: 0};
  fetch_request_t if_reg[LANES] = '{default: '0};
  bit if_reg_stalled[LANES] = '{default: 0};
  generator_e if_gen[LANES] = '{default: GEN_NONE};

  // neighbors
  bit neighbor_valid[LINKS] = '{default: 0};
  logic [31:0] neighbor_word[LINKS] = '{default: 0};
  int neighbor_percent[LINKS] = '{default: 100};
  bit neighbor_auto[LINKS] = '{default: 0};
  int sink_percent[LINKS] = '{default: 100};
  bit sink_ready[LINKS] = '{default: 0};

  // loader
  loader_request_t loader_queue[$];
  bit loader_valid = 0;
  loader_request_t loader_in = '0;
  int loader_percent = 100;
  bit loader_auto = 0;
  int loader_low_bound = 0;
  int loader_last_take = -1000;
  int loader_taken = 0;

  // results by request id
  result_e result[int];
  int refusals[int];
  int presented_at[int];
  int entered_at[int];
  int done_at[int];
  logic [31:0] value_a[int];
  logic [31:0] value_b[int];

  // statistics
  int longest_op = 0;
  int longest_wb = 0;
  int longest_fetch_stall = 0;
  int op_completed = 0;
  int op_refused = 0;
  int op_conflicts = 0;
  int wb_granted = 0;
  int wb_refused = 0;
  int wb_conflicts = 0;
  int fetch_granted = 0;
  int fetch_stalls = 0;
  bit window_on = 0;
  int window_fetches = 0;
  int window_operands = 0;
  int window_writebacks = 0;
  int window_cycles = 0;

  // generator state
  int gen_count_op[LANES] = '{default: 0};
  int gen_count_wb[LANES] = '{default: 0};
  int gen_count_if[LANES] = '{default: 0};
  int random_retries = 60;

  // Lanes whose writebacks must be granted in their first cycle, and lanes
  // whose fetches must never stall, while a sweep keeps other traffic away
  logic [3:0] wb_prompt = '0;
  logic [3:0] if_prompt = '0;

  // Rotating read order. The head is not visible at the ports, so every head
  // that agrees with the outcomes so far is kept, with the operands it has
  // granted on each lane.
  bit order_alive[LANES];
  int order_head[LANES];
  bit order_known[LANES][LANES];
  bit order_done_a[LANES][LANES];
  bit order_done_b[LANES][LANES];
  int order_wins[LANES][LANES];
  int order_last_withdraw = -1000;

  // BIST expectations for STATUS
  logic [31:0] bist_value = '0;
  logic [31:0] bist_care = 32'h000F_FF0C;

  // APB snapshots of the core registers during an access
  bit snap_on = 0;
  logic [11:0] snap_addr = '0;
  logic [31:0] snap_value[$];
  logic [31:0] snap_care[$];
  bit snap_listed = 1;
  bit snap_abnormal = 0;
  bit snap_all_forced = 1;
  int snap_start = 0;
  int snap_rises = 0;

  // Failure report

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL: %s (test %s, cycle %0d, %0.3f ns)", message, test_name, cycle, $realtime);
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  // Request helpers for the tests

  function automatic int op_read(int lane, bit thread, bit valid_a, logic [12:0] addr_a,
                                 bit valid_b, logic [12:0] addr_b, int retries = 1000);
    lane_queues queues;
    op_request_t request;
    request = '0;
    request.valid_a = valid_a;
    request.valid_b = valid_b;
    request.thread = thread;
    request.addr_a = addr_a;
    request.addr_b = addr_b;
    request.id = next_id++;
    request.retries = retries;
    result[request.id] = RESULT_PENDING;
    refusals[request.id] = 0;
    queues = lanes[lane];
    queues.op_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int wb_write(int lane, logic [12:0] addr, logic [31:0] data, int retries = 1000);
    lane_queues queues;
    wb_request_t request;
    request = '0;
    request.addr = addr;
    request.data = data;
    request.id = next_id++;
    request.retries = retries;
    result[request.id] = RESULT_PENDING;
    refusals[request.id] = 0;
    queues = lanes[lane];
    queues.wb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int fetch(int lane, bit thread, int pc);
    lane_queues queues;
    fetch_request_t request;
    request.thread = thread;
    request.pc = pc[6:0];
    request.id = next_id++;
    result[request.id] = RESULT_PENDING;
    queues = lanes[lane];
    queues.if_queue.push_back(request);
    return request.id;
  endfunction

  function automatic void offer(int link, logic [31:0] word);
    link_queues queues;
    queues = links[link];
    queues.offered.push_back(word);
  endfunction

  function automatic link_queues link_of(int link);
    return links[link];
  endfunction

  function automatic void load(bit ibank, logic [11:0] addr, logic [47:0] data);
    loader_request_t request;
    request.ibank = ibank;
    request.addr = addr;
    request.data = data;
    loader_queue.push_back(request);
  endfunction

  function automatic logic [11:0] instr_load_address(int thread, int pc);
    return {thread[2:0], 2'b00, pc[6:0]};
  endfunction

  // word index of a data bank, in the lower or upper half of its threads
  function automatic logic [12:0] bank_address(int bank, int index, bit upper = 0);
    return data_address((bank >> 1) + 4 * int'(upper), 2 * index + (bank & 1));
  endfunction

  function automatic logic [47:0] random48();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit lanes_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queues queues;
      queues = lanes[lane];
      if (queues.op_queue.size() != 0 || queues.op_retry.size() != 0 || op_in_valid[lane] || op_reg_valid[lane] ||
          queues.op_returns.size() != 0)
        return 0;
      if (queues.wb_queue.size() != 0 || queues.wb_retry.size() != 0 || wb_in_valid[lane] || wb_reg_valid[lane])
        return 0;
      if (queues.if_queue.size() != 0 || if_in_valid[lane] || if_reg_valid[lane] || queues.if_returns.size() != 0)
        return 0;
      if (op_gen[lane] != GEN_NONE || wb_gen[lane] != GEN_NONE || if_gen[lane] != GEN_NONE)
        return 0;
    end
    return loader_queue.size() == 0 && !loader_valid && !loader_auto;
  endfunction

  function automatic string pending_text();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queues queues;
      queues = lanes[lane];
      if (op_reg_valid[lane] || op_in_valid[lane] || queues.op_queue.size() != 0 || queues.op_retry.size() != 0)
        text = {text, $sformatf(" operand lane %0d (request %0d, %0d refusals)", lane,
                                op_reg_valid[lane] ? op_reg[lane].id : op_in[lane].id,
                                refusals[op_reg_valid[lane] ? op_reg[lane].id : op_in[lane].id])};
      if (wb_reg_valid[lane] || wb_in_valid[lane] || queues.wb_queue.size() != 0 || queues.wb_retry.size() != 0)
        text = {text, $sformatf(" writeback lane %0d", lane)};
      if (if_reg_valid[lane] || if_in_valid[lane] || queues.if_queue.size() != 0)
        text = {text, $sformatf(" fetch lane %0d", lane)};
    end
    if (loader_queue.size() != 0 || loader_valid)
      text = {text, " loader"};
    return text == "" ? " generators still on" : text;
  endfunction

  task automatic wait_quiet(int limit = 3000);
    int waited;
    waited = 0;
    while (!lanes_quiet()) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("requests did not drain (hang):%s", pending_text()));
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_done(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (result[id] == RESULT_PENDING) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("request %0d never completed", id));
        return;
      end
    end
  endtask

  task automatic stop_generators();
    for (int lane = 0; lane < LANES; lane++) begin
      op_gen[lane] = GEN_NONE;
      wb_gen[lane] = GEN_NONE;
      if_gen[lane] = GEN_NONE;
    end
    loader_auto = 0;
    for (int link = 0; link < LINKS; link++)
      neighbor_auto[link] = 0;
  endtask

  // Port checks in reset

  task automatic check_forced(logic [3:0] op_stall, logic [3:0] op_blocked, logic [3:0] op_rvalid,
                              logic [3:0] if_stall, logic [3:0] if_rvalid, logic [3:0] wb_stall,
                              logic [3:0] wb_blocked, logic loader_ready, logic [2:0] in_ready,
                              logic [2:0] out_valid);
    if (op_stall !== 4'hF || op_blocked !== 4'h0 || op_rvalid !== 4'h0)
      fail($sformatf("operand ports not held in reset (stall %b blocked %b rvalid %b)", op_stall, op_blocked, op_rvalid));
    if (if_stall !== 4'hF || if_rvalid !== 4'h0)
      fail($sformatf("fetch ports not held in reset (stall %b rvalid %b)", if_stall, if_rvalid));
    if (wb_stall !== 4'hF || wb_blocked !== 4'h0)
      fail($sformatf("writeback ports not held in reset (stall %b blocked %b)", wb_stall, wb_blocked));
    if (loader_ready !== 1'b0)
      fail("ldr_ready high in reset");
    if (in_ready !== 3'b000 || out_valid !== 3'b000)
      fail($sformatf("links not quiet in reset (in_ready %b out_valid %b)", in_ready, out_valid));
  endtask

  function automatic void apply_core_reset();
    lane_queues queues;
    model.reset_core(cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_reg_valid[lane])
        result[op_reg[lane].id] = RESULT_LOST;
      if (wb_reg_valid[lane]) begin
        result[wb_reg[lane].id] = RESULT_LOST;
        model.drop_waiting(wb_reg[lane].id);
      end
      if (if_reg_valid[lane])
        result[if_reg[lane].id] = RESULT_LOST;
      queues = lanes[lane];
      foreach (queues.op_returns[index])
        result[queues.op_returns[index].id] = RESULT_LOST;
      foreach (queues.if_returns[index])
        result[queues.if_returns[index].id] = RESULT_LOST;
      op_reg_valid[lane] = 0;
      wb_reg_valid[lane] = 0;
      if_reg_valid[lane] = 0;
      queues.op_returns.delete();
      queues.if_returns.delete();
    end
    loader_low_bound = 0;
    order_restart();
    bist_value = '0;
    bist_care = bist_relax ? 32'h0 : 32'h000F_FF0C;
  endfunction

  // Rotating read order

  function automatic void order_restart();
    for (int candidate = 0; candidate < LANES; candidate++) begin
      order_alive[candidate] = 1;
      order_head[candidate] = candidate;
      for (int lane = 0; lane < LANES; lane++)
        order_known[candidate][lane] = 0;
    end
  endfunction

  function automatic void order_enter(int lane);
    for (int candidate = 0; candidate < LANES; candidate++) begin
      order_known[candidate][lane] = 1;
      order_done_a[candidate][lane] = 0;
      order_done_b[candidate][lane] = 0;
    end
  endfunction

  function automatic bit data_only(op_request_t request);
    if (request.valid_a && request.addr_a[12])
      return 0;
    if (request.valid_b && request.addr_b[12])
      return 0;
    return request.valid_a || request.valid_b;
  endfunction

  function automatic int word_of(logic [12:0] addr);
    return int'(addr[11:0]);
  endfunction

  // Predicts one cycle for one head. Returns 0 when an outcome differs.
  function automatic bit order_predict(int candidate, bit had[LANES], outcome_e outcome[LANES],
                                       op_request_t request[LANES], output int lost_to[LANES]);
    bit needed[DATA_BANKS];
    int needer[DATA_BANKS];
    bit grant_a[LANES];
    bit grant_b[LANES];
    for (int lane = 0; lane < LANES; lane++)
      lost_to[lane] = -1;
    for (int bank = 0; bank < DATA_BANKS; bank++)
      needed[bank] = 0;
    for (int position = 0; position < LANES; position++) begin
      int lane;
      bit open_a;
      bit open_b;
      int bank_a;
      int bank_b;
      bit complete;
      lane = (order_head[candidate] + position) % LANES;
      grant_a[lane] = 0;
      grant_b[lane] = 0;
      if (!had[lane])
        continue;
      open_a = request[lane].valid_a && !order_done_a[candidate][lane];
      open_b = request[lane].valid_b && !order_done_b[candidate][lane] &&
               !(request[lane].valid_a && request[lane].addr_a == request[lane].addr_b);
      bank_a = data_bank(word_of(request[lane].addr_a));
      bank_b = data_bank(word_of(request[lane].addr_b));
      grant_a[lane] = open_a && !needed[bank_a];
      grant_b[lane] = open_b && !needed[bank_b] && !(open_a && bank_a == bank_b);
      if (open_a && needed[bank_a])
        lost_to[lane] = needer[bank_a];
      else if (open_b && needed[bank_b])
        lost_to[lane] = needer[bank_b];
      if (open_a && !needed[bank_a]) begin
        needed[bank_a] = 1;
        needer[bank_a] = lane;
      end
      if (open_b && !needed[bank_b]) begin
        needed[bank_b] = 1;
        needer[bank_b] = lane;
      end
      complete = (!open_a || grant_a[lane]) && (!open_b || grant_b[lane]);
      if (complete != (outcome[lane] == OUTCOME_GRANTED))
        return 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      order_done_a[candidate][lane] |= grant_a[lane];
      order_done_b[candidate][lane] |= grant_b[lane];
    end
    return 1;
  endfunction

  function automatic void order_step(bit had[LANES], outcome_e outcome[LANES], op_request_t request[LANES],
                                     bit unsure);
    bit predictable;
    bit predicted[LANES];
    int lost_to[LANES][LANES];
    int alive;

    // Prediction needs data operands only, no read waiting for a writeback
    // and no word wanted by two lanes.
    predictable = !unsure;
    for (int lane = 0; lane < LANES; lane++)
      if (had[lane] && !data_only(request[lane]))
        predictable = 0;
    for (int lane = 0; lane < LANES && predictable; lane++)
      for (int other = lane + 1; other < LANES; other++)
        if (had[lane] && had[other])
          for (int operand = 0; operand < 2; operand++)
            for (int other_operand = 0; other_operand < 2; other_operand++)
              if ((operand == 0 ? request[lane].valid_a : request[lane].valid_b) &&
                  (other_operand == 0 ? request[other].valid_a : request[other].valid_b) &&
                  (operand == 0 ? request[lane].addr_a : request[lane].addr_b) ==
                  (other_operand == 0 ? request[other].addr_a : request[other].addr_b))
                predictable = 0;

    for (int candidate = 0; candidate < LANES; candidate++) begin
      bit known;
      int head;
      predicted[candidate] = 0;
      if (!order_alive[candidate])
        continue;
      known = predictable;
      for (int lane = 0; lane < LANES; lane++)
        if (had[lane] && !order_known[candidate][lane])
          known = 0;
      if (known) begin
        if (!order_predict(candidate, had, outcome, request, lost_to[candidate])) begin
          order_alive[candidate] = 0;
          continue;
        end
        predicted[candidate] = 1;
      end else
        for (int lane = 0; lane < LANES; lane++)
          if (had[lane])
            order_known[candidate][lane] = 0;
      head = order_head[candidate];
      if (!had[head] || outcome[head] != OUTCOME_CONFLICT)
        order_head[candidate] = (head + 1) % LANES;
    end

    // heads that meet are merged
    for (int candidate = 0; candidate < LANES; candidate++)
      for (int other = candidate + 1; other < LANES; other++)
        if (order_alive[candidate] && order_alive[other] && order_head[candidate] == order_head[other]) begin
          order_alive[other] = 0;
          for (int lane = 0; lane < LANES; lane++)
            if (order_known[candidate][lane] != order_known[other][lane] ||
                order_done_a[candidate][lane] != order_done_a[other][lane] ||
                order_done_b[candidate][lane] != order_done_b[other][lane])
              order_known[candidate][lane] = 0;
        end

    alive = 0;
    for (int candidate = 0; candidate < LANES; candidate++)
      alive += int'(order_alive[candidate]);
    if (alive == 0) begin
      fail("operand grants follow no rotating order of the lanes");
      order_restart();
    end

    // lanes held back by a lane ahead, once the head is known
    if (alive == 1)
      for (int candidate = 0; candidate < LANES; candidate++)
        if (order_alive[candidate] && predicted[candidate])
          for (int lane = 0; lane < LANES; lane++)
            if (lost_to[candidate][lane] >= 0)
              order_wins[lost_to[candidate][lane]][lane]++;
  endfunction

  // Operand and fetch return checks

  function automatic void check_operand(operand_expect_t expected, logic [31:0] value, string name, int lane);
    if (!expected.check)
      return;
    if (expected.from_memory) begin
      if (!model.data.allowed(expected.word, expected.low, expected.high, {16'b0, value}))
        fail($sformatf("lane %0d operand %s of word %03h returned %08h, expected one of%s", lane, name,
                       expected.word, value, model.data.describe(expected.word, expected.low, expected.high)));
    end else if (value !== expected.value)
      fail($sformatf("lane %0d operand %s returned %08h, expected %08h", lane, name, value, expected.value));
  endfunction

  // Next request of each lane

  function automatic bit next_op(int lane, output op_request_t request);
    lane_queues queues;
    queues = lanes[lane];
    for (int index = 0; index < queues.op_retry.size(); index++)
      if (queues.op_retry_at[index] <= cycle + 1) begin
        request = queues.op_retry[index];
        queues.op_retry.delete(index);
        queues.op_retry_at.delete(index);
        return 1;
      end
    if (queues.op_queue.size() != 0) begin
      request = queues.op_queue.pop_front();
      return 1;
    end
    if (op_gen[lane] == GEN_WORKLOAD)
      return workload_op(lane, request);
    if (op_gen[lane] == GEN_RANDOM)
      return random_op(lane, request);
    return 0;
  endfunction

  function automatic bit next_wb(int lane, output wb_request_t request);
    lane_queues queues;
    queues = lanes[lane];
    for (int index = 0; index < queues.wb_retry.size(); index++)
      if (queues.wb_retry_at[index] <= cycle + 1) begin
        request = queues.wb_retry[index];
        queues.wb_retry.delete(index);
        queues.wb_retry_at.delete(index);
        return 1;
      end
    if (queues.wb_queue.size() != 0) begin
      request = queues.wb_queue.pop_front();
      return 1;
    end
    if (wb_gen[lane] == GEN_WORKLOAD)
      return workload_wb(lane, request);
    if (wb_gen[lane] == GEN_RANDOM)
      return random_wb(lane, request);
    return 0;
  endfunction

  function automatic bit next_fetch(int lane, output fetch_request_t request);
    lane_queues queues;
    queues = lanes[lane];
    if (queues.if_queue.size() != 0) begin
      request = queues.if_queue.pop_front();
      return 1;
    end
    if (if_gen[lane] == GEN_NONE)
      return 0;
    if (if_gen[lane] == GEN_RANDOM && $urandom_range(99) >= 70)
      return 0;
    request.thread = gen_count_if[lane][0];
    request.pc = if_gen[lane] == GEN_WORKLOAD ? 7'((gen_count_if[lane] / 2) % 16) : 7'($urandom_range(7));
    if (if_gen[lane] == GEN_RANDOM)
      request.thread = $urandom_range(1);
    request.id = next_id++;
    gen_count_if[lane]++;
    return 1;
  endfunction

  // Sustained workload: lane k reads the even word of thread k or k+4 as
  // operand a and the odd word as b, and writes the other half of the same
  // region, so no word is read and written in one cycle.

  function automatic int workload_base(bit reading);
    bit half;
    half = ((cycle + 1) / 64) % 2;
    return (reading ? half : !half) ? 32 : 0;
  endfunction

  function automatic bit workload_op(int lane, output op_request_t request);
    int thread;
    int base;
    request = '0;
    request.thread = gen_count_op[lane][0];
    thread = lane + 4 * int'(request.thread);
    base = workload_base(1);
    request.valid_a = 1;
    request.valid_b = 1;
    request.addr_a = data_address(thread, base + 2 * $urandom_range(15));
    request.addr_b = data_address(thread, base + 2 * $urandom_range(15) + 1);
    request.id = next_id++;
    request.retries = 1000;
    gen_count_op[lane]++;
    return 1;
  endfunction

  function automatic bit workload_wb(int lane, output wb_request_t request);
    int thread;
    int base;
    request = '0;
    thread = lane + 4 * ((gen_count_wb[lane] / 2) % 2);
    base = workload_base(0);
    request.addr = data_address(thread, base + 2 * $urandom_range(15) + gen_count_wb[lane] % 2);
    request.data = $urandom();
    request.id = next_id++;
    request.retries = 1000;
    gen_count_wb[lane]++;
    return 1;
  endfunction

  // Constrained-random traffic

  function automatic logic [12:0] random_operand_address(int requester, output bit is_mailbox);
    int pick;
    is_mailbox = 0;
    pick = $urandom_range(99);
    if (pick < 64)
      return data_address($urandom_range(7), $urandom_range(15));
    if (pick < 72)
      return data_address($urandom_range(7), 480 + $urandom_range(7));
    if (pick < 82)
      return itr_address(requester, $urandom_range(3));
    if (pick < 95) begin
      is_mailbox = 1;
      return mailbox_address($urandom_range(2));
    end
    case ($urandom_range(3))
      0: return {1'b1, 4'($urandom()), 2'b10, 6'($urandom())};
      1: return {1'b1, 4'b0000, 2'b01, 4'($urandom()), 2'b11};
      2: return itr_address((requester + 1 + $urandom_range(6)) % 8, $urandom_range(3));
      default: return {1'b1, 4'($urandom()), 2'b11, 6'($urandom())};
    endcase
  endfunction

  function automatic bit random_op(int lane, output op_request_t request);
    int requester;
    bit mailbox_a;
    bit mailbox_b;
    target_t target_a;
    target_t target_b;
    request = '0;
    if ($urandom_range(99) < 15)
      return 0;
    request.thread = $urandom_range(1);
    requester = lane + 4 * int'(request.thread);
    request.addr_a = random_operand_address(requester, mailbox_a);
    request.addr_b = random_operand_address(requester, mailbox_b);
    request.valid_a = 1;
    request.valid_b = 1;
    case ($urandom_range(9))
      0: request.valid_a = 0;
      1: request.valid_b = 0;
      2: request.addr_b = request.addr_a;
      default: ;
    endcase
    // two different addresses for one link or one entry are kept out
    target_a = decode(request.addr_a, 1, requester, 4);
    target_b = decode(request.addr_b, 1, requester, 4);
    if (target_a.kind == TARGET_MAILBOX && target_b.kind == TARGET_MAILBOX && target_a.link == target_b.link)
      request.addr_b = request.addr_a;
    if (target_a.kind == TARGET_ITR && target_b.kind == TARGET_ITR && target_a.entry == target_b.entry)
      request.addr_b = request.addr_a;
    request.id = next_id++;
    request.retries = random_retries;
    result[request.id] = RESULT_PENDING;
    refusals[request.id] = 0;
    return 1;
  endfunction

  function automatic bit random_wb(int lane, output wb_request_t request);
    int pick;
    request = '0;
    if ($urandom_range(99) < 20)
      return 0;
    pick = $urandom_range(99);
    if (pick < 62)
      request.addr = data_address($urandom_range(7), $urandom_range(15));
    else if (pick < 84)
      request.addr = itr_address($urandom_range(7), $urandom_range(3));
    else if (pick < 96)
      request.addr = mailbox_address($urandom_range(2));
    else
      request.addr = {1'b1, 4'($urandom()), 2'b10, 6'($urandom())};
    request.data = $urandom();
    request.id = next_id++;
    request.retries = random_retries;
    result[request.id] = RESULT_PENDING;
    refusals[request.id] = 0;
    return 1;
  endfunction

  // Core-domain monitor: inputs change at the falling edge, outputs are
  // judged just before the rising edge.

  always @(negedge clk) begin
    drive_core_inputs();
    #(period_ns / 2.0 - 0.02);
    core_step();
  end

  task automatic drive_core_inputs();
    for (int lane = 0; lane < LANES; lane++) begin
      pe_op_valid_a[lane] = op_in_valid[lane] && op_in[lane].valid_a;
      pe_op_valid_b[lane] = op_in_valid[lane] && op_in[lane].valid_b;
      pe_op_thread[lane] = op_in[lane].thread;
      pe_op_addr_a[lane * 13 +: 13] = op_in[lane].addr_a;
      pe_op_addr_b[lane * 13 +: 13] = op_in[lane].addr_b;
      pe_wb_valid[lane] = wb_in_valid[lane];
      pe_wb_addr[lane * 13 +: 13] = wb_in[lane].addr;
      pe_wb_data[lane * 32 +: 32] = wb_in[lane].data;
      pe_if_valid[lane] = if_in_valid[lane];
      pe_if_thread[lane] = if_in[lane].thread;
      pe_if_pc[lane * 7 +: 7] = if_in[lane].pc;
    end
    for (int link = 0; link < LINKS; link++) begin
      mbx_in_valid[link] = neighbor_valid[link];
      mbx_in_data[link] = neighbor_word[link];
      mbx_out_ready[link] = sink_ready[link];
    end
    ldr_valid = loader_valid;
    ldr_ibank = loader_in.ibank;
    ldr_addr = loader_in.addr;
    ldr_data = loader_in.data;
  endtask

  function automatic logic [31:0] status_value(output logic [31:0] care);
    logic [31:0] value;
    value = bist_value;
    care = bist_care;
    value[0] = 1;
    care[0] = 1;
    if (loader_low_bound > 0) begin
      value[1] = 0;
      care[1] = 1;
    end else if (cycle - loader_last_take >= LOADER_DRAIN && !loader_valid && !bist_relax) begin
      value[1] = 1;
      care[1] = 1;
    end else
      care[1] = 0;
    return value;
  endfunction

  task automatic core_step();
    logic [3:0] op_stall;
    logic [3:0] op_blocked;
    logic [3:0] op_rvalid;
    logic [127:0] rdata_a;
    logic [127:0] rdata_b;
    logic [3:0] if_stall;
    logic [3:0] if_rvalid;
    logic [191:0] if_rdata;
    logic [3:0] wb_stall;
    logic [3:0] wb_blocked;
    logic [2:0] in_ready;
    logic [2:0] out_valid;
    logic [31:0] out_data[LINKS];
    logic loader_ready;
    bit lenient;
    bit any_awaiting;
    bit loader_took;
    int read_word[DATA_BANKS];
    bit order_had[LANES];
    outcome_e order_outcome[LANES];
    op_request_t order_request[LANES];
    string message;
    lane_queues queues;

    op_stall = pe_op_stall;
    op_blocked = pe_op_blocked;
    op_rvalid = pe_op_rvalid;
    rdata_a = pe_op_rdata_a;
    rdata_b = pe_op_rdata_b;
    if_stall = pe_if_stall;
    if_rvalid = pe_if_rvalid;
    if_rdata = pe_if_rdata;
    wb_stall = pe_wb_stall;
    wb_blocked = pe_wb_blocked;
    in_ready = mbx_in_ready;
    out_valid = mbx_out_valid;
    for (int link = 0; link < LINKS; link++)
      out_data[link] = mbx_out_data[link];
    loader_ready = ldr_ready;

    // At power-up the outputs are undefined until the third rising edge of
    // clk, which ends cycle 1, so they are neither judged nor obeyed before.
    if (cycle < 2) begin
      plan_inputs(4'hF, 4'hF, 4'hF, 3'b000, 3'b000, 1'b0);
      cycle++;
      return;
    end

    // Reset phase. The ports are judged as forced from the third edge after
    // rst_n falls, and must open within seven cycles of its release. The
    // cycles before the ports are forced are judged leniently.
    if (!in_reset && rst_n !== 1'b1) begin
      in_reset = 1;
      released = 0;
      reset_applied = 0;
      fall_cycle = cycle;
    end
    if (in_reset && !released && rst_n === 1'b1) begin
      released = 1;
      rise_cycle = cycle;
      if (rise_cycle - fall_cycle < 6 && fall_cycle >= 0)
        fail("bench held rst_n low for fewer than 6 cycles");
    end
    if (in_reset) begin
      if (cycle < fall_cycle + 3)
        phase = PHASE_ENTER;
      else if (!released || cycle <= rise_cycle + 4)
        phase = PHASE_FORCED;
      else
        phase = PHASE_OPENING;
    end else
      phase = PHASE_NORMAL;

    if (phase == PHASE_FORCED || phase == PHASE_OPENING) begin
      if (!reset_applied) begin
        apply_core_reset();
        reset_applied = 1;
      end
      if (phase == PHASE_OPENING && op_stall === 4'h0) begin
        if (if_stall !== 4'h0 || wb_stall !== 4'h0 || op_blocked !== 4'h0 || wb_blocked !== 4'h0 ||
            op_rvalid !== 4'h0 || if_rvalid !== 4'h0)
          fail($sformatf("PE ports did not open together (if_stall %b wb_stall %b)", if_stall, wb_stall));
        if (loader_ready !== 1'b1 || in_ready !== 3'b111 || out_valid !== 3'b000)
          fail($sformatf("loader or links did not open with the PE ports (ldr_ready %b in_ready %b out_valid %b)",
                         loader_ready, in_ready, out_valid));
        in_reset = 0;
        phase = PHASE_NORMAL;
        open_cycle = cycle;
        open_mark = 1;
        open_presented = loader_valid && neighbor_valid[0];
        for (int lane = 0; lane < LANES; lane++)
          open_presented &= op_in_valid[lane] && wb_in_valid[lane] && if_in_valid[lane];
      end else begin
        check_forced(op_stall, op_blocked, op_rvalid, if_stall, if_rvalid, wb_stall, wb_blocked, loader_ready,
                     in_ready, out_valid);
        if (phase == PHASE_OPENING && cycle > rise_cycle + 7)
          fail("ports still closed 7 cycles after rst_n rose");
        plan_inputs(op_stall, wb_stall, if_stall, in_ready, out_valid, loader_ready);
        take_snapshot();
        cycle++;
        return;
      end
    end

    lenient = phase == PHASE_ENTER;

    if (trace)
      $display("trace %0d: op stall %b blocked %b rvalid %b reg %b%b%b%b | wb stall %b blocked %b reg %b%b%b%b | in_ready %b valid %b%b%b fifo %0d %0d %0d | out %b ready %b%b%b",
               cycle, op_stall, op_blocked, op_rvalid, op_reg_valid[3], op_reg_valid[2], op_reg_valid[1], op_reg_valid[0],
               wb_stall, wb_blocked, wb_reg_valid[3], wb_reg_valid[2], wb_reg_valid[1], wb_reg_valid[0], in_ready,
               neighbor_valid[2], neighbor_valid[1], neighbor_valid[0], model.fifo_count(0), model.fifo_count(1),
               model.fifo_count(2), out_valid, sink_ready[2], sink_ready[1], sink_ready[0]);

    // Operand and fetch returns
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queues queues;
      bit expected;
      queues = lanes[lane];
      expected = queues.op_returns.size() > 0 && queues.op_returns[0].due == cycle;
      if (op_rvalid[lane] === 1'b1 && !expected)
        fail($sformatf("pe_op_rvalid[%0d] with no request completed 4 cycles before", lane));
      else if (op_rvalid[lane] !== 1'b1 && expected && !lenient)
        fail($sformatf("pe_op_rvalid[%0d] missing 4 cycles after completion", lane));
      if (expected) begin
        op_return_t entry;
        entry = queues.op_returns.pop_front();
        if (op_rvalid[lane] === 1'b1) begin
          check_operand(entry.expect_a, rdata_a[lane * 32 +: 32], "a", lane);
          check_operand(entry.expect_b, rdata_b[lane * 32 +: 32], "b", lane);
          value_a[entry.id] = rdata_a[lane * 32 +: 32];
          value_b[entry.id] = rdata_b[lane * 32 +: 32];
          if (entry.expect_a.check && entry.expect_b.check && entry.expect_a == entry.expect_b &&
              rdata_a[lane * 32 +: 32] !== rdata_b[lane * 32 +: 32])
            fail($sformatf("lane %0d returned different words for one access", lane));
        end
      end

      expected = queues.if_returns.size() > 0 && queues.if_returns[0].due == cycle;
      if (if_rvalid[lane] === 1'b1 && !expected)
        fail($sformatf("pe_if_rvalid[%0d] with no fetch granted 3 cycles before", lane));
      else if (if_rvalid[lane] !== 1'b1 && expected && !lenient)
        fail($sformatf("pe_if_rvalid[%0d] missing 3 cycles after the grant", lane));
      if (expected) begin
        fetch_return_t entry;
        entry = queues.if_returns.pop_front();
        if (if_rvalid[lane] === 1'b1 &&
            !model.instr.allowed(entry.row, entry.low, entry.high, if_rdata[lane * 48 +: 48]))
          fail($sformatf("lane %0d fetch of row %0d returned %012h, expected one of%s", lane, entry.row,
                         if_rdata[lane * 48 +: 48], model.instr.describe(entry.row, entry.low, entry.high)));
      end
    end

    // Outbound links
    for (int link = 0; link < LINKS; link++) begin
      if (out_valid[link] !== model.out_full[link] && !(lenient && out_valid[link] === 1'b0))
        fail($sformatf("mbx out_valid of link %0d is %b, the model holds %0d", link, out_valid[link],
                       model.out_full[link]));
      if (out_valid[link] === 1'b1 && model.out_full[link] && out_data[link] !== model.out_data[link])
        fail($sformatf("link %0d offers %08h, expected %08h", link, out_data[link], model.out_data[link]));
      if (out_valid[link] === 1'b1 && sink_ready[link]) begin
        link_queues sink;
        sink = links[link];
        sink.delivered.push_back(out_data[link]);
        if (model.out_full[link])
          model.drain(link);
      end
    end

    // Inbound links
    for (int link = 0; link < LINKS; link++) begin
      bit room;
      room = model.fifo_count(link) < FIFO_DEPTH;
      if (in_ready[link] === 1'b1 && !room)
        fail($sformatf("mbx in_ready of link %0d high with 8 words held", link));
      else if (in_ready[link] !== 1'b1 && room && !lenient && !bist_relax)
        fail($sformatf("mbx in_ready of link %0d low with %0d words held", link, model.fifo_count(link)));
      if (expect_closed && in_ready[link] === 1'b1)
        fail($sformatf("link %0d takes words during BIST", link));
      if (neighbor_valid[link] && in_ready[link] === 1'b1)
        model.push(link, neighbor_word[link]);
    end

    // Writebacks
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_blocked[lane] === 1'b1 && wb_stall[lane] !== 1'b1)
        fail($sformatf("pe_wb_blocked[%0d] without stall", lane));
      if (expect_closed && wb_stall[lane] !== 1'b1)
        fail($sformatf("writeback lane %0d open during BIST", lane));
      if (wb_reg_valid[lane]) begin
        outcome_e outcome;
        int residency;
        outcome = wb_stall[lane] !== 1'b1 ? OUTCOME_GRANTED : wb_blocked[lane] === 1'b1 ? OUTCOME_REFUSED
                                                                                        : OUTCOME_CONFLICT;
        residency = cycle - wb_reg_entry[lane] + 1;
        if (lenient || bist_relax)
          wb_reg_exempt[lane] = 1;
        if (!(lenient && outcome == OUTCOME_CONFLICT)) begin
          message = model.wb_outcome(wb_reg[lane], outcome, cycle);
          if (message != "")
            fail($sformatf("lane %0d writeback %0d to %04h: %s", lane, wb_reg[lane].id, wb_reg[lane].addr, message));
        end
        if (outcome == OUTCOME_GRANTED) begin
          wb_granted++;
          if (window_on)
            window_writebacks++;
          if (residency > longest_wb && !wb_reg_exempt[lane])
            longest_wb = residency;
          result[wb_reg[lane].id] = RESULT_DONE;
          done_at[wb_reg[lane].id] = cycle;
          wb_reg_valid[lane] = 0;
        end else if (outcome == OUTCOME_REFUSED) begin
          wb_refused++;
          refusals[wb_reg[lane].id]++;
          if (wb_reg[lane].retries > 0) begin
            wb_request_t again;
            again = wb_reg[lane];
            again.retries--;
            queues = lanes[lane];
            queues.wb_retry.push_back(again);
            queues.wb_retry_at.push_back(cycle + 2 + $urandom_range(6));
          end else
            result[wb_reg[lane].id] = RESULT_REFUSED;
          wb_reg_valid[lane] = 0;
          // the PE may drop the writeback it holds behind a refused one
          if (wb_withdraw[lane] && wb_in_valid[lane]) begin
            model.drop_waiting(wb_in[lane].id);
            result[wb_in[lane].id] = RESULT_WITHDRAWN;
            done_at[wb_in[lane].id] = cycle + 1;
            order_last_withdraw = cycle;
            wb_in_valid[lane] = 0;
            wb_withdraw[lane] = 0;
          end
        end else begin
          wb_conflicts++;
          if (wb_prompt[lane] && outcome == OUTCOME_CONFLICT && !lenient)
            fail($sformatf("writeback lane %0d stalled with no other writer and no loader write on its bank",
                           lane));
          if (residency >= WB_BOUND && !wb_reg_exempt[lane]) begin
            fail($sformatf("writeback lane %0d still stalled %0d cycles after entering its register", lane, residency));
            wb_reg_exempt[lane] = 1;
          end
        end
      end else if (wb_stall[lane] === 1'b1 && !lenient && !bist_relax)
        fail($sformatf("pe_wb_stall[%0d] high with an empty register", lane));
    end

    // Operand requests
    any_awaiting = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (op_reg_valid[lane]) begin
        target_t target;
        target = decode(op_reg[lane].addr_a, 1, 0, 8);
        if (op_reg[lane].valid_a && target.kind == TARGET_DATA && model.awaits_write(target.word, op_reg[lane].taken))
          any_awaiting = 1;
        target = decode(op_reg[lane].addr_b, 1, 0, 8);
        if (op_reg[lane].valid_b && target.kind == TARGET_DATA && model.awaits_write(target.word, op_reg[lane].taken))
          any_awaiting = 1;
      end
    for (int bank = 0; bank < DATA_BANKS; bank++)
      read_word[bank] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_blocked[lane] === 1'b1 && op_stall[lane] !== 1'b1)
        fail($sformatf("pe_op_blocked[%0d] without stall", lane));
      if (expect_closed && op_stall[lane] !== 1'b1)
        fail($sformatf("operand lane %0d open during BIST", lane));
      order_had[lane] = op_reg_valid[lane];
      order_request[lane] = op_reg[lane];
      order_outcome[lane] = OUTCOME_CONFLICT;
      if (op_reg_valid[lane]) begin
        outcome_e outcome;
        int residency;
        operand_expect_t expect_a;
        operand_expect_t expect_b;
        outcome = op_stall[lane] !== 1'b1 ? OUTCOME_GRANTED : op_blocked[lane] === 1'b1 ? OUTCOME_REFUSED
                                                                                        : OUTCOME_CONFLICT;
        order_outcome[lane] = outcome;
        residency = cycle - op_reg_entry[lane] + 1;
        if (any_awaiting || lenient || bist_relax)
          op_reg_exempt[lane] = 1;
        if (!(lenient && outcome == OUTCOME_CONFLICT)) begin
          message = model.op_outcome(lane, op_reg[lane], outcome, cycle, expect_a, expect_b);
          if (message != "")
            fail($sformatf("lane %0d operand request %0d (%b%b %04h %04h): %s", lane, op_reg[lane].id,
                           op_reg[lane].valid_a, op_reg[lane].valid_b, op_reg[lane].addr_a, op_reg[lane].addr_b,
                           message));
        end
        if (outcome == OUTCOME_GRANTED) begin
          op_return_t entry;
          entry.due = cycle + 4;
          entry.id = op_reg[lane].id;
          entry.expect_a = expect_a;
          entry.expect_b = expect_b;
          queues = lanes[lane];
          queues.op_returns.push_back(entry);
          op_completed++;
          if (window_on)
            window_operands += int'(op_reg[lane].valid_a) + int'(op_reg[lane].valid_b);
          if (residency > longest_op && !op_reg_exempt[lane])
            longest_op = residency;
          result[op_reg[lane].id] = RESULT_DONE;
          done_at[op_reg[lane].id] = cycle;
          // one read port a bank: requests done in their first cycle had every
          // operand granted in this cycle
          if (residency == 1) begin
            target_t target;
            for (int operand = 0; operand < 2; operand++) begin
              if (operand == 0 ? !op_reg[lane].valid_a : !op_reg[lane].valid_b)
                continue;
              target = decode(operand == 0 ? op_reg[lane].addr_a : op_reg[lane].addr_b, 1, 0, 8);
              if (target.kind != TARGET_DATA)
                continue;
              if (read_word[target.bank] >= 0 && read_word[target.bank] != target.word)
                fail($sformatf("two words of data bank %0d read in one cycle", target.bank));
              read_word[target.bank] = target.word;
            end
          end
          op_reg_valid[lane] = 0;
        end else if (outcome == OUTCOME_REFUSED) begin
          op_refused++;
          refusals[op_reg[lane].id]++;
          if (op_reg[lane].retries > 0) begin
            op_request_t again;
            again = op_reg[lane];
            again.retries--;
            queues = lanes[lane];
            queues.op_retry.push_back(again);
            queues.op_retry_at.push_back(cycle + 2 + $urandom_range(6));
          end else
            result[op_reg[lane].id] = RESULT_REFUSED;
          op_reg_valid[lane] = 0;
        end else begin
          op_conflicts++;
          if (residency >= OP_BOUND && !op_reg_exempt[lane]) begin
            fail($sformatf("operand lane %0d still stalled %0d cycles after entering its register", lane, residency));
            op_reg_exempt[lane] = 1;
          end
        end
      end else if (op_stall[lane] === 1'b1 && !lenient && !bist_relax)
        fail($sformatf("pe_op_stall[%0d] high with an empty register", lane));
    end

    // A read may still wait after a withdrawal, so the order is not judged then.
    if (lenient || bist_relax)
      order_restart();
    else
      order_step(order_had, order_outcome, order_request,
                 any_awaiting || wb_withdraw.or() || cycle - order_last_withdraw < 4 * OP_BOUND);

    // Fetches
    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_closed && if_stall[lane] !== 1'b1)
        fail($sformatf("fetch lane %0d open during BIST", lane));
      if (if_reg_valid[lane]) begin
        if (if_stall[lane] !== 1'b1) begin
          fetch_return_t entry;
          entry.due = cycle + 3;
          entry.id = if_reg[lane].id;
          entry.row = lane * 256 + int'({if_reg[lane].thread, if_reg[lane].pc});
          model.instr.window(entry.row, -1, cycle, entry.low, entry.high);
          queues = lanes[lane];
          queues.if_returns.push_back(entry);
          fetch_granted++;
          if (window_on)
            window_fetches++;
          result[if_reg[lane].id] = RESULT_DONE;
          if_reg_valid[lane] = 0;
        end else begin
          fetch_stalls++;
          if (if_prompt[lane] && !lenient && !bist_relax)
            fail($sformatf("fetch lane %0d stalled with the loader on another instruction bank", lane));
          if (if_reg_stalled[lane] && !lenient && !bist_relax)
            fail($sformatf("fetch lane %0d stalled for more than one cycle", lane));
          if (if_reg_stalled[lane] && longest_fetch_stall < 2)
            longest_fetch_stall = 2;
          else if (longest_fetch_stall < 1)
            longest_fetch_stall = 1;
          if_reg_stalled[lane] = 1;
        end
      end else if (if_stall[lane] === 1'b1 && !lenient && !bist_relax)
        fail($sformatf("pe_if_stall[%0d] high with an empty register", lane));
    end

    // Loader
    if (expect_closed && loader_ready === 1'b1)
      fail("ldr_ready high during BIST");
    loader_took = loader_valid && loader_ready === 1'b1;
    if (loader_took) begin
      model.loader_write(loader_in.ibank, loader_in.addr, loader_in.data, cycle);
      loader_last_take = cycle;
      loader_taken++;
    end
    if (loader_ready !== 1'b1 && !lenient && !bist_relax)
      loader_low_bound = 2;
    loader_low_bound = (loader_low_bound > 0 ? loader_low_bound - 1 : 0) + int'(loader_took);
    if (lenient || bist_relax)
      loader_low_bound = 0;

    take_snapshot();
    model.end_cycle();
    plan_inputs(op_stall, wb_stall, if_stall, in_ready, out_valid, loader_ready);
    if (window_on)
      window_cycles++;
    cycle++;
  endtask

  task automatic take_snapshot();
    if (!snap_on)
      return;
    if (phase == PHASE_NORMAL) begin
      logic [31:0] status;
      logic [31:0] status_care;
      logic [31:0] value;
      logic [31:0] care;
      bit listed;
      status = status_value(status_care);
      value = model.register_value(snap_addr, status, status_care, care, listed);
      snap_value.push_back(value);
      snap_care.push_back(care);
      snap_listed = listed;
      snap_all_forced = 0;
    end else begin
      snap_abnormal = 1;
      if (phase != PHASE_FORCED)
        snap_all_forced = 0;
    end
  endtask

  // Takes inputs at the edge that ends this cycle and chooses the next ones.
  task automatic plan_inputs(logic [3:0] op_stall, logic [3:0] wb_stall, logic [3:0] if_stall,
                             logic [2:0] in_ready, logic [2:0] out_valid, logic loader_ready);
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_in_valid[lane] && op_stall[lane] !== 1'b1) begin
        op_reg_valid[lane] = 1;
        op_reg[lane] = op_in[lane];
        op_reg[lane].taken = cycle;
        op_reg_entry[lane] = cycle + 1;
        op_reg_exempt[lane] = 0;
        entered_at[op_in[lane].id] = cycle + 1;
        order_enter(lane);
        op_in_valid[lane] = 0;
      end
      if (!op_in_valid[lane])
        op_in_valid[lane] = next_op(lane, op_in[lane]);

      if (wb_in_valid[lane] && wb_stall[lane] !== 1'b1) begin
        wb_reg_valid[lane] = 1;
        wb_reg[lane] = wb_in[lane];
        wb_reg_entry[lane] = cycle + 1;
        wb_reg_exempt[lane] = 0;
        entered_at[wb_in[lane].id] = cycle + 1;
        wb_in_valid[lane] = 0;
      end
      if (!wb_in_valid[lane]) begin
        wb_in_valid[lane] = next_wb(lane, wb_in[lane]);
        if (wb_in_valid[lane] && refusals[wb_in[lane].id] == 0) begin
          wb_in[lane].presented = cycle + 1;
          presented_at[wb_in[lane].id] = cycle + 1;
          model.presented(wb_in[lane]);
        end
      end

      if (if_in_valid[lane] && if_stall[lane] !== 1'b1) begin
        if_reg_valid[lane] = 1;
        if_reg[lane] = if_in[lane];
        if_reg_stalled[lane] = 0;
        if_in_valid[lane] = 0;
      end
      if (!if_in_valid[lane])
        if_in_valid[lane] = next_fetch(lane, if_in[lane]);
    end

    for (int link = 0; link < LINKS; link++) begin
      if (neighbor_valid[link] && in_ready[link] === 1'b1)
        neighbor_valid[link] = 0;
      if (!neighbor_valid[link] && $urandom_range(99) < neighbor_percent[link]) begin
        link_queues source;
        source = links[link];
        if (source.offered.size() != 0) begin
          neighbor_valid[link] = 1;
          neighbor_word[link] = source.offered.pop_front();
        end else if (neighbor_auto[link]) begin
          neighbor_valid[link] = 1;
          neighbor_word[link] = $urandom();
        end
      end
      sink_ready[link] = $urandom_range(99) < sink_percent[link];
    end

    if (loader_valid && loader_ready === 1'b1)
      loader_valid = 0;
    if (!loader_valid && $urandom_range(99) < loader_percent) begin
      if (loader_queue.size() != 0) begin
        loader_valid = 1;
        loader_in = loader_queue.pop_front();
      end else if (loader_auto && $urandom_range(99) < 12) begin
        loader_valid = 1;
        loader_in.ibank = $urandom_range(1);
        if (loader_in.ibank)
          loader_in.addr = instr_load_address($urandom_range(7), $urandom_range(7));
        else
          loader_in.addr = {3'($urandom()), 9'(480 + $urandom_range(7))};
        loader_in.data = random48();
      end
    end
  endtask

  // Link outputs may change only at a rising edge of clk, also when a
  // reset arrives between edges.

  always @(mbx_out_valid or mbx_out_data[0] or mbx_out_data[1] or mbx_out_data[2])
    if (cycle >= 2 && $realtime != last_rise)
      fail("mailbox link output changed between clock edges");

  // APB master

  // Rising edges of apb_pclk since the end of the first open cycle. An access
  // whose setup phase starts before edge APB_OPEN_EDGES may still answer with
  // pslverr, because core_ready reaches the bridge through two flip-flops.
  always @(posedge clk)
    if (open_mark) begin
      apb_rises_open = 0;
      open_mark = 0;
    end

  always @(posedge apb_pclk)
    if (apb_rises_open < 1000)
      apb_rises_open++;

  // At power-up the bridge is judged once apb_presetn has been low over three
  // rising edges of apb_pclk, because its reset passes a synchronizer.
  int apb_power_edges = 0;
  always @(posedge apb_pclk)
    if (apb_presetn === 1'b0 && apb_power_edges < 3)
      apb_power_edges++;

  int apb_waited = 0;
  always @(negedge apb_pclk) begin
    bit was_low;
    was_low = apb_presetn === 1'b0;
    #(APB_PERIOD_NS / 2.0 - 0.02);
    if (was_low && apb_presetn === 1'b0 && apb_pready === 1'b1 && apb_power_edges >= 3)
      fail("apb_pready high while apb_presetn is low");
  end

  // Address, data and direction are noise whenever psel is low.
  function automatic void apb_noise();
    apb_paddr = 12'($urandom());
    apb_pwdata = $urandom();
    apb_pwrite = $urandom_range(1);
  endfunction

  always @(negedge apb_pclk)
    if (apb_psel !== 1'b1)
      apb_noise();

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit slverr, output bit completed, output int waited);
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom();
    snap_value.delete();
    snap_care.delete();
    snap_addr = addr;
    snap_abnormal = 0;
    snap_all_forced = 1;
    snap_listed = 1;
    snap_start = cycle;
    snap_rises = apb_rises_open;
    snap_on = 1;
    @(negedge apb_pclk);
    apb_penable = 1;
    completed = 0;
    waited = 0;
    rdata = '0;
    slverr = 0;
    forever begin
      #(APB_PERIOD_NS / 2.0 - 0.02);
      if (apb_presetn !== 1'b1)
        break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        completed = 1;
      end
      @(negedge apb_pclk);
      if (completed)
        break;
      if (++waited > 300) begin
        fail($sformatf("APB access to %03h never answered", addr));
        break;
      end
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_noise();
    snap_on = 0;
    apb_waited = waited;
  endtask

  // A read checked against the model in some cycle of the access.
  task automatic apb_read(logic [11:0] addr, output logic [31:0] value, input bit check = 1);
    bit slverr;
    bit completed;
    int waited;
    bit matched;
    apb_access(0, addr, '0, value, slverr, completed, waited);
    if (!completed || !check)
      return;
    if (snap_abnormal) begin
      if (snap_all_forced && !slverr)
        fail($sformatf("APB read of %03h during core reset answered without pslverr", addr));
      return;
    end
    if (slverr && snap_rises < APB_OPEN_EDGES)
      return;
    if (!snap_listed) begin
      if (!slverr || value !== 32'h0)
        fail($sformatf("APB read of unlisted %03h gave %08h, pslverr %b", addr, value, slverr));
      return;
    end
    if (slverr)
      fail($sformatf("APB read of %03h answered with pslverr", addr));
    matched = 0;
    foreach (snap_value[index])
      if (((value ^ snap_value[index]) & snap_care[index]) == 32'h0)
        matched = 1;
    if (!matched)
      fail($sformatf("APB read of %03h gave %08h, model %08h (care %08h)", addr, value,
                     snap_value.size() != 0 ? snap_value[snap_value.size() - 1] : 32'h0,
                     snap_care.size() != 0 ? snap_care[snap_care.size() - 1] : 32'h0));
    else
      model.settle_register(addr, value);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] value);
    bit slverr;
    bit completed;
    int waited;
    logic [31:0] rdata;
    logic [11:0] offset;
    logic [2:0] ctrl_before;
    logic [2:0] other_before;
    offset = {addr[11:2], 2'b00};
    ctrl_before = model.ctrl;
    other_before = model.ctrl_other;
    if (offset == REG_CTRL)
      model.ctrl_other = value[2:0];
    model.error_events = '0;
    apb_access(1, addr, value, rdata, slverr, completed, waited);
    if (!completed) begin
      // abandoned by an APB reset: either carried out whole or not at all
      if (offset == REG_ERROR)
        model.error_unsure |= value[4:0] & (model.error | model.error_events);
      return;
    end
    if (snap_abnormal) begin
      if (snap_all_forced && !slverr)
        fail($sformatf("APB write of %03h during core reset answered without pslverr", addr));
      if (offset == REG_CTRL) begin
        model.ctrl = ctrl_before;
        model.ctrl_other = 3'b111;
      end
      return;
    end
    // refused while core_ready is still on its way to the bridge
    if (slverr && snap_rises < APB_OPEN_EDGES) begin
      model.ctrl_other = other_before;
      return;
    end
    if (slverr !== !(snap_listed && model.writable(addr)))
      fail($sformatf("APB write of %03h answered with pslverr %b", addr, slverr));
    if (offset == REG_CTRL) begin
      model.ctrl = value[2:0];
      model.ctrl_other = value[2:0];
    end
    if (offset == REG_ERROR) begin
      model.error &= ~value[4:0];
      model.error_unsure = (model.error_unsure & ~value[4:0]) | (model.error_events & value[4:0]);
    end
  endtask

  // The bridge answers the first access after apb_presetn once its own
  // synchronizers have settled, which takes longer than a normal access.
  function automatic void check_reset_wait();
    note($sformatf("first access after an APB reset waited %0d APB cycles", apb_waited));
    if (apb_waited > APB_RESET_WAIT)
      fail($sformatf("first access after an APB reset waited %0d APB cycles, more than %0d", apb_waited,
                     APB_RESET_WAIT));
  endfunction

  // ID poll after rst_n
  task automatic apb_poll_id();
    logic [31:0] value;
    bit slverr;
    bit completed;
    int waited;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_access(0, REG_ID, '0, value, slverr, completed, waited);
      if (completed && !slverr) begin
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %08h", value));
        note($sformatf("ID answered on poll %0d, set up %0d APB edges after the ports opened", attempt + 1,
                       snap_rises));
        return;
      end
      if (completed && !snap_abnormal && snap_rises >= APB_OPEN_EDGES) begin
        fail($sformatf("ID answered with pslverr %0d APB edges after the ports opened", snap_rises));
        return;
      end
    end
    fail("ID never answered without pslverr");
  endtask

  task automatic wait_loader_empty(int limit = 3000);
    int waited;
    waited = 0;
    while (loader_queue.size() != 0 || loader_valid) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail("loader writes were not taken");
        return;
      end
    end
  endtask

  task automatic wait_loader_idle();
    logic [31:0] status;
    int start;
    for (int attempt = 0; attempt < 50; attempt++) begin
      wait_loader_empty();
      start = cycle;
      apb_read(REG_STATUS, status);
      if (status[1] && start > loader_last_take) begin
        model.loader_settled(start);
        return;
      end
    end
    fail("loader idle never seen");
  endtask

  // TAP master

  bit tap_abort = 0;

  task automatic tap_cycle(bit tms, bit tdi, output bit tdo);
    tdo = 0;
    if (tap_abort)
      return;
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD_NS / 2.0 - 0.02);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_idle();
    bit tdo;
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_ir(logic [3:0] code, input bit check = 1);
    bit tdo;
    logic [3:0] captured;
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_cycle(bit_index == 3, code[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    if (check && !tap_abort && captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %b, expected 0101", captured));
  endtask

  task automatic tap_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_cycle(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  // A scan that leaves Shift after split bits for Pause. From Exit2 it
  // either shifts the remaining bits or, with resume 0, goes straight to
  // Update, so the register loads split new bits over the captured ones.
  task automatic tap_scan_paused(bit ir, int length, int split, logic [31:0] data_in, bit resume,
                                 output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_cycle(1, 0, tdo);
    if (ir)
      tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int bit_index = 0; bit_index < split; bit_index++) begin
      tap_cycle(bit_index == split - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    repeat (3) tap_cycle(0, 0, tdo);
    tap_cycle(1, 0, tdo);
    if (resume) begin
      tap_cycle(0, 0, tdo);
      for (int bit_index = split; bit_index < length; bit_index++) begin
        tap_cycle(bit_index == length - 1, data_in[bit_index], tdo);
        data_out[bit_index] = tdo;
      end
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  task automatic tap_capture_update(bit ir);
    bit tdo;
    tap_cycle(1, 0, tdo);
    if (ir)
      tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  // Releases tap_trst_n and drives TMS through the two TCK rising edges in
  // which the TAP stays in Test-Logic-Reset. The first rising edge takes the
  // TMS set here when TCK is low, or one from tap_cycle when it is high.
  task automatic tap_release(bit tms);
    bit tdo;
    tap_tms = tms;
    tap_trst_n = 1;
    repeat (tap_tck === 1'b0 ? 1 : 2)
      tap_cycle(tms, 0, tdo);
  endtask

  // TMS 0 on both edges would move a TAP that is not held to Run-Test/Idle,
  // and the TMS 1 that follows keeps only Test-Logic-Reset where it is, so
  // only a held TAP then shifts IDCODE.
  task automatic tap_check_held();
    bit tdo;
    logic [31:0] captured;
    tap_release(0);
    tap_cycle(1, 0, tdo);
    tap_idle();
    tap_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("TAP left Test-Logic-Reset within two TCK edges of tap_trst_n rising (IDCODE %08h)", captured));
  endtask

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Start-up and common preparation

  task automatic start_up();
    rst_n = 0;
    apb_presetn = 0;
    tap_trst_n = 0;
    for (int link = 0; link < LINKS; link++) begin
      neighbor_percent[link] = 100;
      sink_percent[link] = 100;
    end
    repeat (5) @(negedge apb_pclk);
    apb_presetn = 1;
    repeat (2) @(negedge tap_tck);
    tap_trst_n = 1;
    wait_cycles(4);
    rst_n = 1;
    wait_open();
    apb_poll_id();
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (in_reset || rst_n !== 1'b1) begin
      @(negedge clk);
      if (++waited > 200) begin
        fail("core never left reset");
        return;
      end
    end
  endtask

  // Writes every word of a pool through the writeback lanes.
  task automatic fill_words(int first_word, int count);
    for (int word = first_word; word < first_word + count; word++)
      for (int thread = 0; thread < THREADS; thread++)
        void'(wb_write(thread % 4, data_address(thread, word), $urandom()));
    wait_quiet();
  endtask

  task automatic core_reset_pulse(int low_cycles, real offset_ns);
    @(negedge clk);
    #(offset_ns);
    rst_n = 0;
    wait_cycles(low_cycles);
    #(offset_ns);
    rst_n = 1;
  endtask

  // 1. Sustained workload

  task automatic test_workload();
    int start_cycle;
    real start_ns;
    real end_ns;
    real fetches;
    real operands;
    real writebacks;

    for (int thread = 0; thread < THREADS; thread++)
      for (int pc = 0; pc < 16; pc++)
        load(1, instr_load_address(thread, pc), random48());
    wait_loader_idle();
    fill_words(0, 64);

    for (int lane = 0; lane < LANES; lane++) begin
      op_gen[lane] = GEN_WORKLOAD;
      wb_gen[lane] = GEN_WORKLOAD;
      if_gen[lane] = GEN_WORKLOAD;
    end
    wait_cycles(64);
    @(posedge clk);
    start_ns = $realtime;
    window_on = 1;
    start_cycle = cycle;
    wait_cycles(1200);
    @(posedge clk);
    window_on = 0;
    end_ns = $realtime;
    stop_generators();
    wait_quiet();

    fetches = real'(window_fetches) / real'(window_cycles);
    operands = real'(window_operands) / real'(window_cycles);
    writebacks = real'(window_writebacks) / real'(window_cycles);
    $display("FIGURE fetches_per_cycle %0.3f", fetches);
    $display("FIGURE operands_per_cycle %0.3f", operands);
    $display("FIGURE writebacks_per_cycle %0.3f", writebacks);
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    if (window_fetches != 4 * window_cycles)
      fail($sformatf("workload sustained %0.3f fetches a cycle, not 4", fetches));
    if (window_operands != 8 * window_cycles)
      fail($sformatf("workload sustained %0.3f operands a cycle, not 8", operands));
    if (window_writebacks != 4 * window_cycles)
      fail($sformatf("workload sustained %0.3f writebacks a cycle, not 4", writebacks));
  endtask

  // 2. Conflicts between lanes and within a request

  task automatic test_conflicts();
    int ids[LANES];
    int id;
    logic [31:0] value;

    fill_words(0, 16);

    // every lane reads one bank, one or two words each
    for (int round = 0; round < 24; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int word_a;
        int word_b;
        word_a = 2 * $urandom_range(7);
        word_b = 2 * $urandom_range(7);
        if (round % 2 == 0)
          ids[lane] = op_read(lane, $urandom_range(1), 1, data_address(0, word_a), 0, '0);
        else
          ids[lane] = op_read(lane, $urandom_range(1), 1, data_address(0, word_a), 1, data_address(0, word_b));
      end
      wait_quiet();
    end

    // back-to-back requests from every lane on one bank, so the head must move on completion
    for (int request = 0; request < 6; request++)
      for (int lane = 0; lane < LANES; lane++)
        void'(op_read(lane, request % 2, 1, data_address(0, 2 * ((lane + request) % 8)), 0, '0));
    wait_quiet();
    for (int request = 0; request < 4; request++)
      for (int lane = 0; lane < LANES; lane++)
        void'(op_read(lane, 0, 1, data_address(4, 2 * lane), 1, data_address(4, 2 * lane + 8)));
    wait_quiet();
    note($sformatf("longest operand residency under bank conflicts: %0d cycles", longest_op));

    // a and b in one bank go one after the other
    id = op_read(2, 0, 1, data_address(4, 2), 1, data_address(4, 6));
    wait_quiet();
    if (done_at[id] - entered_at[id] != 1)
      fail($sformatf("a and b in one bank took %0d cycles alone, expected 2", done_at[id] - entered_at[id] + 1));
    id = op_read(3, 0, 1, data_address(3, 2), 1, data_address(3, 2));
    wait_quiet();
    if (done_at[id] != entered_at[id])
      fail("a and b naming one word took more than one cycle");

    // two lanes each reading the same two mailboxes
    for (int link = 0; link < 2; link++)
      for (int word = 0; word < 8; word++)
        offer(link, $urandom());
    wait_cycles(20);
    for (int round = 0; round < 4; round++) begin
      ids[0] = op_read(0, round % 2, 1, mailbox_address(0), 1, mailbox_address(1));
      ids[1] = op_read(1, 0, 1, mailbox_address(1), 1, mailbox_address(0));
      wait_quiet(200);
    end
    for (int lane = 0; lane < 2; lane++)
      if (result[ids[lane]] != RESULT_DONE)
        fail("crossed mailbox reads did not both complete");

    // a and b naming one mailbox pop once, a and b naming one entry consume once
    offer(2, 32'h1111_0001);
    offer(2, 32'h1111_0002);
    wait_cycles(10);
    id = op_read(2, 1, 1, mailbox_address(2), 1, mailbox_address(2));
    wait_quiet();
    if (value_a[id] !== 32'h1111_0001 || value_b[id] !== 32'h1111_0001)
      fail("a and b naming one mailbox did not return the head word on both");
    apb_read(REG_MBX_STATUS, value);
    id = op_read(2, 1, 1, mailbox_address(2), 0, '0);
    wait_quiet();
    void'(wb_write(0, itr_address(5, 1), 32'hABCD_0005));
    wait_quiet();
    id = op_read(1, 1, 1, itr_address(5, 1), 1, itr_address(5, 1));
    wait_quiet();
    if (value_a[id] !== 32'hABCD_0005 || value_b[id] !== 32'hABCD_0005)
      fail("a and b naming one entry did not return its value on both");
    apb_read(REG_ITR_STATUS + 12'(4 * 5), value);

    // writeback conflicts on one bank, one thread's registers and one link
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        void'(wb_write(lane, data_address(2, 2 * $urandom_range(7) + 1), $urandom()));
      wait_quiet();
    end
    for (int round = 0; round < 4; round++) begin
      void'(wb_write(1, itr_address(6, 0), $urandom()));
      void'(wb_write(2, itr_address(6, 1), $urandom()));
      void'(wb_write(3, mailbox_address(1), $urandom()));
      void'(wb_write(0, mailbox_address(1), $urandom()));
      wait_cycles(6);
      void'(op_read(2, 1, 1, itr_address(6, 0), 1, itr_address(6, 1)));
      wait_quiet();
    end
    for (int write = 0; write < 6; write++)
      for (int lane = 0; lane < LANES; lane++)
        void'(wb_write(lane, data_address(6, 2 * ((lane + write) % 8)), $urandom()));
    wait_quiet();
    note($sformatf("longest writeback residency under conflicts: %0d cycles", longest_wb));

    // back-to-back pops of one link from every lane
    for (int word = 0; word < 16; word++)
      offer(0, $urandom());
    wait_cycles(12);
    for (int pop = 0; pop < 4; pop++)
      for (int lane = 0; lane < LANES; lane++)
        void'(op_read(lane, pop % 2, 1, mailbox_address(0), 0, '0));
    wait_quiet();

    // reads of every word once more, all lanes at once
    for (int word = 0; word < 16; word += 2)
      for (int lane = 0; lane < LANES; lane++)
        void'(op_read(lane, 0, 1, data_address(lane, word), 1, data_address((lane + 1) % 4, word + 1)));
    wait_quiet();

    sweep_read_pairs();
  endtask

  // Two lanes on one bank, for every bank, pair of lanes and pair of
  // operands. The other operand of each lane, when valid, names a bank of
  // its own. The head passes one idle lane a cycle, so the four delays put
  // each lane of the pair ahead at least once.
  task automatic sweep_read_pairs();
    int lanes_pair[2];
    string missing;

    for (int bank = 0; bank < DATA_BANKS; bank++)
      for (int first = 0; first < LANES; first++)
        for (int second = first + 1; second < LANES; second++)
          for (int operands = 0; operands < 16; operands++) begin
            lanes_pair[0] = first;
            lanes_pair[1] = second;
            wait_cycles(operands / 4);
            for (int side = 0; side < 2; side++) begin
              logic [12:0] mine;
              logic [12:0] other;
              bit with_other;
              mine = bank_address(bank, (3 * lanes_pair[side] + operands) % 8, side);
              other = bank_address((bank + 2 + 2 * side) % DATA_BANKS, lanes_pair[side], side);
              with_other = (bank + side + operands / 4) % 2;
              if (operands[side])
                void'(op_read(lanes_pair[side], $urandom_range(1), with_other, other, 1, mine));
              else
                void'(op_read(lanes_pair[side], $urandom_range(1), 1, mine, with_other, other));
            end
            wait_quiet();
          end

    // the second lane arrives while the first still holds the bank for b
    for (int bank = 0; bank < DATA_BANKS; bank++)
      for (int first = 0; first < LANES; first++)
        for (int second = 0; second < LANES; second++) begin
          if (second == first)
            continue;
          for (int delay = 0; delay < 4; delay++) begin
            wait_cycles(delay);
            void'(op_read(first, 0, 1, bank_address(bank, 1), 1, bank_address(bank, 2)));
            wait_cycles(1);
            if ((bank + first + delay) % 2 == 0)
              void'(op_read(second, 1, 1, bank_address(bank, 5, 1), 0, '0));
            else
              void'(op_read(second, 1, 1, bank_address((bank + 1) % DATA_BANKS, 6), 1, bank_address(bank, 5, 1)));
            wait_quiet();
          end
        end

    missing = "";
    for (int winner = 0; winner < LANES; winner++)
      for (int loser = 0; loser < LANES; loser++)
        if (winner != loser && order_wins[winner][loser] == 0)
          missing = {missing, $sformatf(" %0d over %0d", winner, loser)};
    if (missing != "")
      fail($sformatf("read order never judged for lane pairs%s", missing));
    note($sformatf("read order judged: lane 0 over 1, 2, 3 %0d %0d %0d, lane 1 over 0, 2, 3 %0d %0d %0d",
                   order_wins[0][1], order_wins[0][2], order_wins[0][3], order_wins[1][0], order_wins[1][2],
                   order_wins[1][3]));
    note($sformatf("read order judged: lane 2 over 0, 1, 3 %0d %0d %0d, lane 3 over 0, 1, 2 %0d %0d %0d",
                   order_wins[2][0], order_wins[2][1], order_wins[2][3], order_wins[3][0], order_wins[3][1],
                   order_wins[3][2]));
  endtask

  // 3. Inter-thread registers

  task automatic test_handshake();
    logic [31:0] value;
    int depth;
    int ids[4];
    int id;
    bit seen[2];

    // ITR_DEPTH from ITR_STATUS: fill every entry of thread 5 and count the full bits
    for (int entry = 0; entry < ENTRIES; entry++)
      void'(wb_write(entry % 4, itr_address(5, entry), 32'h5500_0000 + entry));
    wait_quiet();
    apb_read(REG_ITR_STATUS + 12'(4 * 5), value, 0);
    depth = 0;
    while (depth < ENTRIES && value[depth])
      depth++;
    if (depth < 4 || value[15:0] !== 16'((1 << depth) - 1))
      fail($sformatf("ITR_STATUS of a filled thread reads %04h", value[15:0]));
    note($sformatf("ITR_DEPTH read as %0d", depth));
    model.depth = depth;
    for (int entry = depth; entry < ENTRIES; entry++)
      model.itr_full[5][entry] = 0;
    if (depth < ENTRIES)
      model.error[ERR_WB_DECODE] = 1;
    for (int entry = 0; entry < depth; entry++)
      void'(op_read(1, 1, 1, itr_address(5, entry), 0, '0));
    wait_quiet();
    apb_read(REG_ITR_STATUS + 12'(4 * 5), value);
    apb_read(REG_ERROR, value);
    apb_write(REG_ERROR, 32'h1F);

    // refusal on a missing value sets empty, a write leaves empty set
    id = op_read(2, 0, 1, itr_address(2, 0), 0, '0, 0);
    wait_quiet();
    if (result[id] != RESULT_REFUSED)
      fail("read of an entry that is not full was not refused");
    apb_read(REG_ITR_STATUS + 12'(4 * 2), value);
    if (value[8] !== 1'b1)
      fail("empty bit not set by a refused read");
    void'(wb_write(3, itr_address(2, 0), 32'h2200_0000));
    wait_quiet();
    apb_read(REG_ITR_STATUS + 12'(4 * 2), value);
    id = op_read(2, 0, 1, itr_address(2, 0), 0, '0);
    wait_quiet();
    apb_read(REG_ITR_STATUS + 12'(4 * 2), value);
    if (value_a[id] !== 32'h2200_0000)
      fail("owner did not read the written value");

    // symmetric exchange of threads 0 and 1, and of threads 2 and 6 on one lane
    for (int round = 0; round < 6; round++) begin
      void'(wb_write(0, itr_address(1, 0), 32'h0100_0000 + round));
      void'(wb_write(1, itr_address(0, 0), 32'h1000_0000 + round));
      ids[0] = op_read(0, 0, 1, itr_address(0, 0), 0, '0);
      ids[1] = op_read(1, 0, 1, itr_address(1, 0), 0, '0);
      void'(wb_write(2, itr_address(6, 3), 32'h2600_0000 + round));
      ids[2] = op_read(2, 0, 1, itr_address(2, 3), 0, '0);
      void'(wb_write(2, itr_address(2, 3), 32'h6200_0000 + round));
      ids[3] = op_read(2, 1, 1, itr_address(6, 3), 0, '0);
      wait_quiet(400);
      if (value_a[ids[0]] !== 32'h1000_0000 + round || value_a[ids[1]] !== 32'h0100_0000 + round)
        fail("symmetric exchange returned the wrong values");
      if (value_a[ids[2]] !== 32'h6200_0000 + round || value_a[ids[3]] !== 32'h2600_0000 + round)
        fail("exchange of two threads on one lane returned the wrong values");
    end

    // two writers on one awaited entry in one cycle
    for (int round = 0; round < 4; round++) begin
      id = op_read(3, 0, 1, itr_address(3, 0), 0, '0, 0);
      wait_quiet();
      ids[0] = wb_write(1, itr_address(3, 0), 32'h3300_0001 + 2 * round);
      ids[1] = wb_write(2, itr_address(3, 0), 32'h3300_0002 + 2 * round);
      wait_cycles(4);
      ids[2] = op_read(3, 0, 1, itr_address(3, 0), 0, '0);
      wait_done(ids[2]);
      wait_cycles(8);
      ids[3] = op_read(3, 0, 1, itr_address(3, 0), 0, '0);
      wait_quiet(400);
      seen[0] = value_a[ids[2]] === 32'h3300_0001 + 2 * round || value_a[ids[3]] === 32'h3300_0001 + 2 * round;
      seen[1] = value_a[ids[2]] === 32'h3300_0002 + 2 * round || value_a[ids[3]] === 32'h3300_0002 + 2 * round;
      if (!seen[0] || !seen[1])
        fail("one of two writers on one entry was lost");
    end

    // a write and the owner's read of one entry in one cycle
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        void'(wb_write(0, itr_address(7, 2), 32'h7700_0000));
        wait_quiet();
      end
      ids[0] = op_read(3, 1, 1, itr_address(7, 2), 0, '0, 0);
      ids[1] = wb_write(1, itr_address(7, 2), 32'h7700_0001, 0);
      wait_quiet();
      if (round == 0 && (result[ids[0]] != RESULT_REFUSED || result[ids[1]] != RESULT_DONE))
        fail("with full clear, the read was not refused or the write not taken");
      if (round == 1 && (result[ids[0]] != RESULT_DONE || result[ids[1]] != RESULT_REFUSED))
        fail("with full set, the read did not consume or the write was not refused");
      id = op_read(3, 1, 1, itr_address(7, 2), 0, '0, 0);
      wait_quiet();
    end

    sweep_entries(depth);

    // a non-owner read is a decode error
    void'(wb_write(0, itr_address(4, 1), 32'h4400_0001));
    wait_quiet();
    id = op_read(1, 0, 1, itr_address(4, 1), 0, '0);
    wait_quiet();
    if (value_a[id] !== 32'h0)
      fail("read of another thread's entry did not return 0");
    for (int thread = 0; thread < THREADS; thread++)
      apb_read(REG_ITR_STATUS + 12'(4 * thread), value);
    apb_read(REG_ERROR, value);
  endtask

  // Every entry of every thread: a refused read sets empty, a write sets
  // full and leaves empty, a second write is refused, and the owner's read
  // returns the value and clears both. ITR_STATUS is read after each step.
  task automatic sweep_entries(int depth);
    logic [31:0] value;
    logic [31:0] written;
    int owner;
    bit half;
    int id;

    for (int thread = 0; thread < THREADS; thread++) begin
      owner = thread % 4;
      half = thread / 4;
      for (int entry = 0; entry < depth; entry++)
        if (model.itr_full[thread][entry])
          void'(op_read(owner, half, 1, itr_address(thread, entry), 0, '0));
      wait_quiet();

      for (int entry = 0; entry < depth; entry++) begin
        id = op_read(owner, half, 1, itr_address(thread, entry), 0, '0, 0);
        wait_quiet();
        apb_read(REG_ITR_STATUS + 12'(4 * thread), value);
        if (result[id] != RESULT_REFUSED || value[8 + entry] !== 1'b1)
          fail($sformatf("read of empty entry %0d of thread %0d: %s, ITR_STATUS %04h", entry, thread,
                         result[id] == RESULT_REFUSED ? "refused" : "not refused", value[15:0]));
      end

      for (int entry = 0; entry < depth; entry++) begin
        written = {8'h17, 8'(thread), 8'(entry), 8'($urandom())};
        void'(wb_write((thread + entry) % 4, itr_address(thread, entry), written));
        wait_quiet();
        id = wb_write((thread + entry + 1) % 4, itr_address(thread, entry), ~written, 0);
        wait_quiet();
        apb_read(REG_ITR_STATUS + 12'(4 * thread), value);
        if (result[id] != RESULT_REFUSED || value[entry] !== 1'b1 || value[8 + entry] !== 1'b1)
          fail($sformatf("write of entry %0d of thread %0d: second write %s, ITR_STATUS %04h", entry, thread,
                         result[id] == RESULT_REFUSED ? "refused" : "not refused", value[15:0]));
      end

      for (int entry = 0; entry < depth; entry++) begin
        id = op_read(owner, half, 1, itr_address(thread, entry), 0, '0, 0);
        wait_quiet();
        apb_read(REG_ITR_STATUS + 12'(4 * thread), value);
        if (result[id] != RESULT_DONE || value_a[id][31:8] !== {8'h17, 8'(thread), 8'(entry)} ||
            value[entry] !== 1'b0 || value[8 + entry] !== 1'b0)
          fail($sformatf("owner read of entry %0d of thread %0d returned %08h, ITR_STATUS %04h", entry, thread,
                         value_a[id], value[15:0]));
      end
    end
  endtask

  // 4. Mailboxes

  task automatic test_mailbox();
    logic [31:0] value;
    int id;
    int ids[4];
    int reached;
    string reached_text;

    // the north FIFO fills to 8, and ready stays low until a pop
    for (int word = 0; word < 10; word++)
      offer(0, 32'hA000_0000 + word);
    wait_cycles(30);
    apb_read(REG_MBX_STATUS, value);
    if (value[3:0] !== 4'd8 || mbx_in_ready[0] !== 1'b0)
      fail("north FIFO did not stop at 8 words");
    for (int word = 0; word < 10; word++)
      void'(op_read(word % 4, word % 2, 1, mailbox_address(0), 0, '0));
    wait_quiet();
    apb_read(REG_MBX_STATUS, value);

    // every link in both directions, with back-pressure on the outbound side
    for (int link = 0; link < LINKS; link++) begin
      sink_percent[link] = 0;
      id = wb_write(link, mailbox_address(link), 32'hB000_0000 + link);
      ids[link] = wb_write(link, mailbox_address(link), 32'hB100_0000 + link);
    end
    wait_cycles(30);
    apb_read(REG_MBX_STATUS, value);
    if (value[18:16] !== 3'b111)
      fail("outbound registers not full under back-pressure");
    for (int link = 0; link < LINKS; link++)
      if (refusals[ids[link]] == 0)
        fail($sformatf("second word to a full outbound register of link %0d was not refused", link));
    for (int link = 0; link < LINKS; link++)
      sink_percent[link] = 100;
    wait_quiet();
    for (int link = 0; link < LINKS; link++)
      if (link_of(link).delivered.size() != 2 || link_of(link).delivered[0] !== 32'hB000_0000 + link ||
          link_of(link).delivered[1] !== 32'hB100_0000 + link)
        fail($sformatf("link %0d delivered %0d words, not the two written in order", link,
                       link_of(link).delivered.size()));

    // one outbound word every two cycles
    for (int word = 0; word < 12; word++)
      void'(wb_write(word % 4, mailbox_address(2), 32'hC000_0000 + word));
    wait_quiet();

    // a disabled link refuses both ways and sets its error bit; its FIFO still fills
    apb_write(REG_CTRL, 32'h5);
    apb_read(REG_CTRL, value);
    for (int word = 0; word < 3; word++)
      offer(1, 32'hD000_0000 + word);
    wait_cycles(20);
    id = op_read(0, 0, 1, mailbox_address(1), 0, '0, 0);
    ids[0] = wb_write(1, mailbox_address(1), 32'hD100_0000, 0);
    wait_quiet();
    if (result[id] != RESULT_REFUSED || result[ids[0]] != RESULT_REFUSED)
      fail("disabled link did not refuse");
    apb_read(REG_MBX_STATUS, value);
    if (value[7:4] !== 4'd3)
      fail("FIFO of a disabled link did not take inbound words");
    apb_read(REG_ERROR, value);
    if (value[3] !== 1'b1)
      fail("link error bit of the east link not set");
    apb_write(REG_ERROR, 32'h8);
    apb_read(REG_ERROR, value);
    apb_write(REG_CTRL, 32'h7);
    for (int word = 0; word < 3; word++)
      void'(op_read(word, 0, 1, mailbox_address(1), 0, '0));
    wait_quiet();

    // Each link disabled alone. A writeback and a read of it from every lane
    // set its error bit and no other, while another lane writes an enabled
    // link and reads a data word.
    apb_write(REG_ERROR, 32'h1C);
    for (int link = 0; link < LINKS; link++) begin
      apb_write(REG_CTRL, 32'(3'b111 & ~(3'b001 << link)));
      apb_read(REG_CTRL, value);
      offer(link, 32'hD300_0000 + link);
      wait_cycles(8);
      for (int lane = 0; lane < LANES; lane++)
        for (int kind = 0; kind < 2; kind++) begin
          if (kind == 0)
            id = wb_write(lane, mailbox_address(link), 32'hD400_0000 + 16 * link + lane, 0);
          else
            id = op_read(lane, lane % 2, 1, mailbox_address(link), 0, '0, 0);
          void'(wb_write((lane + 1) % 4, mailbox_address((link + 1 + kind) % 3), 32'hD500_0000 + lane));
          void'(op_read((lane + 2) % 4, 0, 1, data_address(lane, 2 * link + kind), 0, '0));
          wait_quiet();
          apb_read(REG_ERROR, value);
          if (result[id] != RESULT_REFUSED || value[4:2] !== 3'(1 << link))
            fail($sformatf("%s of disabled link %0d from lane %0d: %s, ERROR %02h", kind == 0 ? "writeback" : "read",
                           link, lane, result[id] == RESULT_REFUSED ? "refused" : "not refused", value[4:0]));
          apb_write(REG_ERROR, 32'h1C);
        end
      apb_write(REG_CTRL, 32'h7);
      void'(op_read(link, 0, 1, mailbox_address(link), 0, '0));
      wait_quiet();
    end
    apb_read(REG_ERROR, value);

    // R1: a pop paired with an empty entry is refused and pops nothing
    offer(0, 32'hE000_0001);
    offer(0, 32'hE000_0002);
    wait_cycles(10);
    id = op_read(0, 0, 1, mailbox_address(0), 1, itr_address(0, 2));
    wait_cycles(12);
    if (refusals[id] == 0)
      fail("pop paired with an empty entry was not refused");
    apb_read(REG_MBX_STATUS, value);
    if (value[3:0] !== 4'd2)
      fail("a refused request popped a word");
    void'(wb_write(2, itr_address(0, 2), 32'hE100_0000));
    wait_done(id);
    ids[0] = op_read(1, 0, 1, mailbox_address(0), 0, '0);
    wait_quiet();
    if (value_a[id] !== 32'hE000_0001 || value_b[id] !== 32'hE100_0000 || value_a[ids[0]] !== 32'hE000_0002)
      fail("words of the refused request were not each returned once");

    // all three links at once from all lanes
    for (int link = 0; link < LINKS; link++)
      for (int word = 0; word < 12; word++)
        offer(link, $urandom());
    for (int word = 0; word < 12; word++)
      for (int lane = 0; lane < LANES; lane++)
        if (lane < 3)
          void'(op_read(lane, word % 2, 1, mailbox_address((lane + word) % 3), 0, '0));
    wait_quiet(1000);
    apb_read(REG_MBX_STATUS, value);
    apb_read(REG_ERROR, value);

    // Lane 0 asks for its own full entry and mailbox 0 while lane 1, ahead of
    // it, pops the FIFO's only word. Lane 0 is refused and the entry stays full.
    // A read that waits for four writebacks holds the head on lane 1, and after
    // it the head passes one idle lane a cycle, so one of four delays puts
    // lane 1 at the head when both requests enter.
    reached = 0;
    reached_text = "";
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] entry_value;
      logic [31:0] word;
      int pin;
      entry_value = 32'h0E00_0000 + delay;
      word = 32'h0F00_0000 + delay;
      void'(wb_write(2, itr_address(0, 2), entry_value));
      offer(0, word);
      wait_quiet();
      if (model.fifo_count(0) != 1 || !model.itr_full[0][2])
        fail("north FIFO does not hold exactly one word beside a full entry");
      for (int lane = 0; lane < LANES; lane++)
        void'(wb_write(lane, data_address(2, 9), $urandom()));
      pin = op_read(1, 0, 1, data_address(2, 9), 0, '0);
      wait_done(pin);
      wait_cycles(delay);
      ids[0] = op_read(0, 0, 1, itr_address(0, 2), 1, mailbox_address(0), 0);
      ids[1] = op_read(1, 0, 1, mailbox_address(0), 0, '0, 0);
      wait_quiet();
      if (done_at[pin] - entered_at[pin] < 3 || entered_at[ids[0]] != entered_at[ids[1]])
        fail("requests of lanes 0 and 1 did not enter together after a held read on lane 1");
      if (result[ids[1]] == RESULT_DONE && result[ids[0]] == RESULT_REFUSED) begin
        reached++;
        reached_text = {reached_text, $sformatf(" %0d", delay)};
        apb_read(REG_ITR_STATUS, value);
        if (value[2] !== 1'b1)
          fail("a request refused after another lane's pop consumed its entry");
        id = op_read(0, 0, 1, itr_address(0, 2), 0, '0, 0);
        wait_quiet();
        if (result[id] != RESULT_DONE || value_a[id] !== entry_value)
          fail($sformatf("entry read back as %08h after the refusal, expected %08h", value_a[id], entry_value));
      end else if (result[ids[0]] == RESULT_DONE) begin
        if (value_a[ids[0]] !== entry_value || value_b[ids[0]] !== word)
          fail("lane 0 ahead of lane 1 did not get its entry and the word");
      end else
        fail("neither lane got the only word of the north FIFO");
    end
    if (reached == 0)
      fail("lane 1 never popped the only word ahead of lane 0");
    else
      note($sformatf("lane 1 popped the only word ahead of lane 0 after delays%s", reached_text));
  endtask

  // 5. Read after write

  task automatic test_ordering();
    int id;
    logic [31:0] value;

    fill_words(0, 16);

    // one word read and written in one cycle: both enter their registers
    // together, and the read completes after the grant with the new word
    for (int round = 0; round < 8; round++) begin
      int write;
      int read;
      logic [31:0] data;
      data = $urandom();
      write = wb_write(round % 4, data_address(1, round), data);
      read = op_read((round + 1) % 4, 0, 1, data_address(1, round), 0, '0);
      wait_quiet();
      if (entered_at[read] != entered_at[write])
        fail("a read and a writeback of one word presented together did not enter their registers together");
      else if (done_at[read] <= done_at[write] || value_a[read] !== data)
        fail($sformatf("read completed %0d cycles after the grant of its word's writeback with %08h, expected %08h",
                       done_at[read] - done_at[write], value_a[read], data));
    end

    // R7: two writes to bank 0 and a read of one of them in the same cycle
    for (int round = 0; round < 16; round++) begin
      int word0;
      int word1;
      word0 = 2 * $urandom_range(7);
      word1 = (word0 + 2 * (1 + $urandom_range(6))) % 16;
      void'(wb_write(0, data_address(0, word0), $urandom()));
      void'(wb_write(1, data_address(0, word1), $urandom()));
      void'(op_read(2, 0, 1, data_address(0, round % 2 == 1 ? word0 : word1), 0, '0));
      wait_quiet();
    end

    // a write held on the PE's inputs behind an occupied register, and a read of its word
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        void'(wb_write(lane, data_address(4, 2 * lane), $urandom()));
      for (int lane = 0; lane < LANES; lane++)
        void'(wb_write(lane, data_address(5, 2 * lane + 2 * (round % 2)), $urandom()));
      wait_cycles(1);
      for (int lane = 0; lane < LANES; lane++)
        void'(op_read(lane, 1, 1, data_address(5, 2 * ((lane + 1) % 4) + 2 * (round % 2)), 0, '0));
      wait_quiet();
    end

    // a read under an endless stream of writes from two lanes
    for (int write = 0; write < 150; write++) begin
      void'(wb_write(0, data_address(2, 2 * (write % 8)), $urandom()));
      void'(wb_write(1, data_address(6, 2 * (write % 8)), $urandom()));
    end
    wait_cycles(4);
    for (int read = 0; read < 20; read++) begin
      id = op_read(2, 0, 1, data_address(2, 2 * (read % 8)), 0, '0);
      wait_done(id, 40);
      if (done_at[id] - entered_at[id] + 1 > 24)
        fail($sformatf("read under a write stream took %0d cycles", done_at[id] - entered_at[id] + 1));
    end
    wait_quiet();

    // R7 with a write held by the loader on the same bank
    for (int round = 0; round < 12; round++) begin
      for (int word = 0; word < 4; word++)
        load(0, {3'd0, 9'(480 + 2 * word)}, random48());
      void'(wb_write(0, data_address(0, 2 * round % 16), $urandom()));
      void'(op_read(1, 0, 1, data_address(0, 2 * round % 16), 0, '0));
      wait_quiet();
    end

    // A writeback held behind a refused one is withdrawn by the PE. A read of
    // its word presented with it waits at most for the next writeback that
    // the lane's register takes.
    void'(wb_write(2, itr_address(3, 1), 32'h3100_0000));
    sink_percent[1] = 0;
    void'(wb_write(3, mailbox_address(1), 32'h3200_0000));
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      int refused;
      int held;
      int read;
      int next;
      int limit;
      refused = wb_write(0, round % 2 == 0 ? itr_address(3, 1) : mailbox_address(1), 32'h3300_0000 + round, 0);
      held = wb_write(0, data_address(7, round), $urandom());
      wb_withdraw[0] = 1;
      wait_cycles(1);
      read = op_read(1, 0, 1, data_address(7, round), 0, '0);
      // then nothing, a writeback of another word, or a new one of the same word
      next = 0;
      if (round == 2)
        next = wb_write(0, data_address(6, 10), $urandom());
      if (round == 3)
        next = wb_write(0, data_address(7, round), $urandom());
      wait_quiet();
      wb_withdraw[0] = 0;
      if (result[refused] != RESULT_REFUSED || result[held] != RESULT_WITHDRAWN ||
          presented_at[held] >= entered_at[read] || entered_at[read] > done_at[held]) begin
        fail("no read waited for a writeback that was withdrawn after a refusal");
        continue;
      end
      limit = entered_at[read] + OP_BOUND - 1;
      if (next != 0 && done_at[next] + 1 > limit)
        limit = done_at[next] + 1;
      if (done_at[read] > limit)
        fail($sformatf("read waited %0d cycles after its word's writeback was withdrawn",
                       done_at[read] - done_at[held]));
      note($sformatf("read completed %0d cycles after entering, %0d after the withdrawal", done_at[read] - entered_at[read],
                     done_at[read] - done_at[held]));
    end
    sink_percent[1] = 100;
    void'(op_read(3, 0, 1, itr_address(3, 1), 0, '0));
    wait_quiet();
    apb_read(REG_STATUS, value);

    sweep_held_reads();
    sweep_behind_refusal();
    sweep_forwarding();
  endtask

  // The writeback ahead of a held one is refused and the PE keeps the held
  // one, which then waits in its register behind other lanes or the loader.
  // A read of its word, presented with it or up to two cycles later, must
  // wait for its grant.
  task automatic sweep_behind_refusal();
    int waiting_cases[LANES][2];
    logic [31:0] data;
    logic [12:0] own;
    int word;
    int writer;
    int refused;
    int write;
    int read;
    string missing;

    sink_percent[1] = 0;
    void'(wb_write(0, mailbox_address(1), 32'h3400_0000));
    wait_quiet();
    for (int reader = 0; reader < LANES; reader++)
      for (int operand = 0; operand < 2; operand++) begin
        waiting_cases[reader][operand] = 0;
        for (int variant = 0; variant < 6; variant++) begin
          // wait_loader_idle returns on an APB edge, so the cycle count starts at clk
          wait_cycles(1);
          writer = (reader + 1 + variant) % 4;
          word = $urandom_range(4095);
          own = {1'b0, 12'(word)};
          data = $urandom();
          refused = wb_write(writer, mailbox_address(1), 32'h3500_0000 + variant, 0);
          write = wb_write(writer, own, data);
          wait_cycles(1 + variant % 3);
          if (variant < 3) begin
            for (int lane = 0; lane < LANES; lane++)
              if (lane != writer)
                for (int index = 0; index < 2; index++)
                  void'(wb_write(lane, {1'b0, 12'(word ^ (1 << FLIP_BITS[(lane + 3 * index + variant) % 9]))},
                                 $urandom()));
          end else
            for (int index = 1; index <= 6; index++)
              load(0, 12'(word ^ (1 << FLIP_BITS[(index + variant) % 9])), random48());
          if (operand == 0)
            read = op_read(reader, 0, 1, own, 0, '0);
          else
            read = op_read(reader, 1, 1, {1'b0, 12'(word ^ (1 << FLIP_BITS[variant]))}, 1, own);
          wait_quiet();
          if (variant >= 3)
            wait_loader_idle();
          if (result[refused] != RESULT_REFUSED) begin
            fail("writeback to a full outbound register was not refused");
            continue;
          end
          if (presented_at[write] >= entered_at[read]) begin
            fail($sformatf("bench presented the read of %03h ahead of its writeback", word));
            continue;
          end
          if (entered_at[read] <= done_at[write])
            waiting_cases[reader][operand]++;
          if (done_at[read] <= done_at[write] || (operand == 0 ? value_a[read] : value_b[read]) !== data)
            fail($sformatf("lane %0d read of %03h behind a refused writeback completed in cycle %0d with %08h, its writeback was granted in cycle %0d with %08h",
                           reader, word, done_at[read], operand == 0 ? value_a[read] : value_b[read], done_at[write],
                           data));
        end
      end
    sink_percent[1] = 100;
    wait_quiet();

    missing = "";
    for (int reader = 0; reader < LANES; reader++)
      for (int operand = 0; operand < 2; operand++)
        if (waiting_cases[reader][operand] == 0)
          missing = {missing, $sformatf(" lane %0d operand %s", reader, operand == 0 ? "a" : "b")};
    if (missing != "")
      fail($sformatf("no read waited for a writeback held behind a refused one for%s", missing));
  endtask

  // Address bits that leave a word in its bank
  localparam int FLIP_BITS[9] = '{1, 2, 3, 4, 5, 6, 7, 8, 11};

  // A writeback of one word is held in its register by writebacks of the
  // other lanes to words one bit away in the same bank, or by the loader,
  // and a read of the word is presented in the cycle after the writeback.
  // Returns how many cycles the writeback was held when the read was
  // presented and how long the read then waited for it.
  task automatic held_read(int reader, int operand, int writer, int word, int flip, int delay, bit by_loader,
                           output int held, output int waited);
    logic [31:0] data;
    logic [12:0] own;
    logic [12:0] sibling;
    bit with_sibling;
    int write;
    int read;
    int presented;

    wait_cycles(1);
    own = {1'b0, 12'(word)};
    sibling = {1'b0, 12'(word ^ (1 << FLIP_BITS[flip]))};
    with_sibling = (flip + delay) % 2 == 0;
    data = $urandom();

    if (by_loader) begin
      for (int index = 1; index <= 6; index++)
        load(0, 12'(word ^ (1 << FLIP_BITS[(flip + index) % 9])), random48());
      wait_cycles(1);
    end else
      for (int lane = 0; lane < LANES; lane++)
        if (lane != writer)
          for (int index = 0; index < 2; index++)
            void'(wb_write(lane, {1'b0, 12'(word ^ (1 << FLIP_BITS[(flip + lane + 3 * index) % 9]))}, $urandom()));
    wait_cycles(delay);
    write = wb_write(writer, own, data);
    wait_cycles(1);
    if (operand == 0)
      read = op_read(reader, $urandom_range(1), 1, own, with_sibling, sibling);
    else
      read = op_read(reader, $urandom_range(1), with_sibling, sibling, 1, own);
    wait_quiet();
    if (by_loader)
      wait_loader_idle();

    presented = entered_at[read] - 1;
    held = entered_at[write] <= presented ? done_at[write] - presented : 0;
    waited = done_at[write] - entered_at[read] + 1;
    if (done_at[read] <= done_at[write])
      fail($sformatf("lane %0d read of %03h completed in cycle %0d, its writeback was granted in cycle %0d", reader,
                     word, done_at[read], done_at[write]));
    if ((operand == 0 ? value_a[read] : value_b[read]) !== data)
      fail($sformatf("lane %0d operand %s of %03h returned %08h, not the held writeback's %08h", reader,
                     operand == 0 ? "a" : "b", word, operand == 0 ? value_a[read] : value_b[read], data));
  endtask

  // Every reading lane and operand, with the held word one bit away from the
  // others in each bit and with that bit 0 and 1. A case is tried again with
  // another delay when the writeback went through at once.
  task automatic sweep_held_reads();
    int held_cases[LANES][2];
    int long_cases[LANES][2];
    int loader_cases[LANES][2];
    int held;
    int waited;
    int word;
    string missing;

    for (int reader = 0; reader < LANES; reader++)
      for (int operand = 0; operand < 2; operand++) begin
        held_cases[reader][operand] = 0;
        long_cases[reader][operand] = 0;
        loader_cases[reader][operand] = 0;
      end

    for (int reader = 0; reader < LANES; reader++)
      for (int operand = 0; operand < 2; operand++)
        for (int flip = 0; flip < 9; flip++)
          for (int level = 0; level < 2; level++) begin
            word = $urandom_range(4095);
            word = level ? word | (1 << FLIP_BITS[flip]) : word & ~(1 << FLIP_BITS[flip]);
            for (int attempt = 0; attempt < 4; attempt++) begin
              held_read(reader, operand, (reader + flip + attempt) % 4, word, flip, attempt % 3, 0, held, waited);
              if (held > 0) begin
                held_cases[reader][operand]++;
                if (waited >= 2)
                  long_cases[reader][operand]++;
                break;
              end
            end
          end

    for (int reader = 0; reader < LANES; reader++)
      for (int operand = 0; operand < 2; operand++)
        for (int attempt = 0; attempt < 8 && loader_cases[reader][operand] == 0; attempt++) begin
          word = $urandom_range(4095);
          held_read(reader, operand, (reader + attempt) % 4, word, attempt, attempt % 2, 1, held, waited);
          if (held > 0)
            loader_cases[reader][operand]++;
        end

    missing = "";
    for (int reader = 0; reader < LANES; reader++)
      for (int operand = 0; operand < 2; operand++) begin
        if (held_cases[reader][operand] == 0 || long_cases[reader][operand] == 0 ||
            loader_cases[reader][operand] == 0)
          missing = {missing, $sformatf(" lane %0d operand %s (%0d, %0d, %0d)", reader, operand == 0 ? "a" : "b",
                                        held_cases[reader][operand], long_cases[reader][operand],
                                        loader_cases[reader][operand])};
        note($sformatf("lane %0d operand %s read behind a held writeback: %0d cases, %0d held 2 or more cycles, %0d by the loader",
                       reader, operand == 0 ? "a" : "b", held_cases[reader][operand], long_cases[reader][operand],
                       loader_cases[reader][operand]));
      end
    if (missing != "")
      fail($sformatf("no read was presented behind a held writeback for%s", missing));
  endtask

  // A writeback presented after a read of its word, granted in the cycle in
  // which the read is granted, on every bank. The read is held either by its
  // own operand a in the same bank or by an earlier writeback of the word.
  task automatic sweep_forwarding();
    int forwarded[DATA_BANKS];
    int read;
    int write;
    int first;
    logic [31:0] data;
    string missing;

    for (int bank = 0; bank < DATA_BANKS; bank++)
      forwarded[bank] = model.forwarded[bank];

    for (int bank = 0; bank < DATA_BANKS; bank++)
      for (int variant = 0; variant < 4; variant++) begin
        int reader;
        int writer;
        logic [12:0] word;
        reader = (bank + variant) % 4;
        writer = variant % 2 == 0 ? (reader + 1 + bank / 4) % 4 : reader;
        word = bank_address(bank, 8 + variant, bank % 2);
        data = $urandom();
        if (variant < 2) begin
          read = op_read(reader, 0, 1, bank_address(bank, 12, variant % 2), 1, word);
          wait_cycles(1);
          write = wb_write(writer, word, data);
        end else begin
          first = wb_write(writer, word, $urandom());
          read = op_read(reader, 1, 1, word, 0, '0);
          wait_cycles(1);
          write = wb_write(writer, word, data);
        end
        wait_quiet();
        if (done_at[read] == done_at[write] && (variant < 2 ? value_b[read] : value_a[read]) !== data)
          fail($sformatf("read of %03h granted with its writeback returned %08h, not %08h", word[11:0],
                         variant < 2 ? value_b[read] : value_a[read], data));
      end

    missing = "";
    for (int bank = 0; bank < DATA_BANKS; bank++)
      if (model.forwarded[bank] == forwarded[bank])
        missing = {missing, $sformatf(" %0d", bank)};
    if (missing != "")
      fail($sformatf("no read was granted with a writeback of its word on banks%s", missing));
  endtask

  // 6. Loader

  task automatic test_loader();
    logic [31:0] value;
    int start;
    int idle_reads;

    // R8: load the high half of instruction bank 0 while lane 0 fetches every cycle
    for (int pc = 0; pc < 16; pc++)
      load(1, instr_load_address(0, pc), random48());
    wait_loader_idle();
    if_gen[0] = GEN_WORKLOAD;
    for (int pc = 0; pc < 128; pc++)
      load(1, instr_load_address(4, pc), random48());
    start = cycle;
    // while the buffer is known to hold words, idle reads 0
    wait_cycles(10);
    apb_read(REG_STATUS, value);
    wait_loader_empty();
    if (cycle - start > 300)
      fail($sformatf("128 loader writes beside a fetch stream took %0d cycles", cycle - start));
    if_gen[0] = GEN_NONE;
    wait_quiet();
    note($sformatf("longest fetch stall: %0d cycles", longest_fetch_stall));
    wait_loader_idle();

    // instruction loading then fetching on every lane
    for (int thread = 0; thread < THREADS; thread++)
      for (int pc = 0; pc < 8; pc++)
        load(1, instr_load_address(thread, 100 + pc), random48());
    wait_loader_idle();
    for (int thread = 0; thread < THREADS; thread++)
      for (int pc = 0; pc < 8; pc++)
        void'(fetch(thread % 4, thread / 4, 100 + pc));
    for (int pc = 0; pc < 128; pc++)
      void'(fetch(0, 1, pc));
    wait_quiet();

    if (fetch_stalls == 0)
      fail("the loader never met the fetch stream");

    // loader against a writeback stream on data bank 3: they take turns
    fill_words(0, 16);
    longest_wb = 0;
    for (int word = 0; word < 64; word++)
      load(0, {3'd1, 9'(257 + 2 * word)}, random48());
    for (int write = 0; write < 64; write++)
      void'(wb_write(0, data_address(1, 2 * (write % 8) + 1), $urandom()));
    start = cycle;
    wait_quiet();
    if (cycle - start > 300)
      fail($sformatf("loader and writebacks on one bank took %0d cycles", cycle - start));
    if (longest_wb > 2)
      fail($sformatf("a writeback beside the loader waited %0d cycles in its register", longest_wb));
    note($sformatf("longest writeback residency beside the loader: %0d cycles", longest_wb));
    wait_loader_idle();
    for (int word = 0; word < 64; word += 2)
      void'(op_read(word % 4, 0, 1, data_address(1, 257 + 2 * word), 1, data_address(1, 259 + 2 * word)));
    wait_quiet();

    // The loader against a writeback stream on every data bank, with a
    // second lane writing another bank, which nothing may delay
    for (int bank = 0; bank < DATA_BANKS; bank++) begin
      int lane;
      int beside;
      lane = bank % 4;
      beside = (bank + 1) % 4;
      longest_wb = 0;
      wb_prompt = 4'(1 << beside);
      for (int index = 0; index < 12; index++)
        load(0, 12'(bank_address(bank, 64 + index, index % 2)), random48());
      for (int index = 0; index < 12; index++) begin
        void'(wb_write(lane, bank_address(bank, 96 + index, index % 2), $urandom()));
        void'(wb_write(beside, bank_address((bank + 3) % DATA_BANKS, 96 + index), $urandom()));
      end
      start = cycle;
      wait_quiet();
      wb_prompt = '0;
      if (cycle - start > 80)
        fail($sformatf("loader and writebacks on data bank %0d took %0d cycles", bank, cycle - start));
      if (longest_wb > 2)
        fail($sformatf("a writeback beside the loader on data bank %0d waited %0d cycles", bank, longest_wb));
      wait_loader_idle();
      for (int index = 0; index < 12; index++)
        void'(op_read(index % 4, 0, 1, bank_address(bank, 64 + index, index % 2), 1,
                      bank_address(bank, 96 + index, index % 2)));
      wait_quiet();
    end

    // The loader against a fetch stream on every instruction bank, while
    // the other lanes fetch without a stall
    for (int bank = 0; bank < LANES; bank++) begin
      for (int lane = 0; lane < LANES; lane++)
        if_gen[lane] = GEN_WORKLOAD;
      wait_cycles(4);
      if_prompt = 4'hF & ~4'(1 << bank);
      for (int pc = 0; pc < 16; pc++)
        load(1, instr_load_address(bank + 4 * (pc % 2), 32 + pc), random48());
      start = cycle;
      wait_loader_empty();
      wait_cycles(8);
      if_prompt = '0;
      if (cycle - start > 80)
        fail($sformatf("16 loader writes beside a fetch stream on instruction bank %0d took %0d cycles", bank,
                       cycle - start));
      for (int lane = 0; lane < LANES; lane++)
        if_gen[lane] = GEN_NONE;
      wait_quiet();
      wait_loader_idle();
      for (int pc = 0; pc < 16; pc++)
        void'(fetch(bank, pc % 2, 32 + pc));
      wait_quiet();
    end

    // the idle bit in quiet
    idle_reads = 0;
    repeat (3) begin
      apb_read(REG_STATUS, value);
      idle_reads += value[1];
    end
    if (idle_reads != 3)
      fail("loader idle bit low with an empty buffer");
  endtask

  // 7. Refusals leave no side effect

  task automatic test_refuse();
    logic [31:0] value;
    int id;
    int ids[4];

    fill_words(0, 8);

    // R2: thread 1 copies a mailbox word to thread 3's full entry
    void'(wb_write(0, itr_address(3, 0), 32'h3000_0000));
    offer(0, 32'hF000_0001);
    offer(0, 32'hF000_0002);
    wait_quiet();
    wait_cycles(4);
    id = op_read(1, 0, 1, mailbox_address(0), 0, '0);
    wait_quiet();
    ids[0] = wb_write(1, itr_address(3, 0), value_a[id]);
    wait_cycles(10);
    if (refusals[ids[0]] == 0)
      fail("writeback to a full entry was not refused");
    ids[1] = op_read(3, 0, 1, itr_address(3, 0), 0, '0);
    wait_done(ids[0]);
    ids[2] = op_read(3, 0, 1, itr_address(3, 0), 0, '0);
    wait_quiet();
    if (value_a[ids[1]] !== 32'h3000_0000 || value_a[ids[2]] !== 32'hF000_0001)
      fail("re-presented writeback did not deliver the copied word once");
    apb_read(REG_MBX_STATUS, value);
    if (value[3:0] !== 4'd1)
      fail("the refused writeback's word was popped twice");
    void'(op_read(0, 1, 1, mailbox_address(0), 0, '0));
    wait_quiet();

    // R3: one operand refused, the other's side effect must not happen
    void'(wb_write(2, itr_address(2, 1), 32'h2100_0000));
    wait_quiet();
    id = op_read(2, 0, 1, itr_address(2, 1), 1, mailbox_address(1), 0);
    wait_quiet();
    if (result[id] != RESULT_REFUSED)
      fail("entry paired with an empty FIFO was not refused");
    apb_read(REG_ITR_STATUS + 12'(4 * 2), value);
    if (value[1] !== 1'b1)
      fail("refused request consumed its entry");
    offer(1, 32'hF100_0001);
    wait_cycles(8);
    id = op_read(1, 1, 1, mailbox_address(1), 1, itr_address(5, 2), 0);
    wait_quiet();
    apb_read(REG_MBX_STATUS, value);
    if (value[7:4] !== 4'd1)
      fail("refused request popped its mailbox");
    apb_read(REG_ITR_STATUS + 12'(4 * 5), value);
    id = op_read(0, 0, 1, data_address(0, 2), 1, itr_address(0, 3), 0);
    ids[0] = op_read(3, 1, 1, mailbox_address(2), 1, data_address(5, 3), 0);
    wait_quiet();
    if (result[id] != RESULT_REFUSED || result[ids[0]] != RESULT_REFUSED)
      fail("data operand with a refused partner was not refused");
    void'(op_read(2, 0, 1, itr_address(2, 1), 0, '0));
    void'(op_read(1, 1, 1, mailbox_address(1), 0, '0));
    wait_quiet();

    // refused writebacks presented again, many times over
    sink_percent[2] = 20;
    for (int word = 0; word < 16; word++)
      void'(wb_write(word % 4, mailbox_address(2), 32'hF200_0000 + word));
    for (int round = 0; round < 8; round++) begin
      void'(wb_write(round % 4, itr_address(6, 3), 32'hF300_0000 + round));
      void'(op_read(2, 1, 1, itr_address(6, 3), 0, '0));
    end
    wait_quiet(2000);
    sink_percent[2] = 100;
    apb_read(REG_ITR_STATUS + 12'(4 * 6), value);
    apb_read(REG_MBX_STATUS, value);
  endtask

  // 8. APB registers

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int waited;
    logic [11:0] unlisted[6] = '{12'h014, 12'h020, 12'h03C, 12'h060, 12'h400, 12'hFFC};

    // after rst_n, the first access whose setup phase starts APB_OPEN_EDGES
    // edges after the ports open must answer without pslverr
    core_reset_pulse(8, 0.0);
    wait_open();
    while (apb_rises_open < APB_OPEN_EDGES - 1)
      @(negedge apb_pclk);
    apb_access(0, REG_ID, '0, rdata, slverr, completed, waited);
    if (snap_rises != APB_OPEN_EDGES)
      fail($sformatf("bench started the ID read %0d APB edges after the ports opened", snap_rises));
    if (!completed || slverr || rdata !== ID_VALUE)
      fail($sformatf("ID read %0d APB edges after the ports opened: pslverr %b, %08h", snap_rises, slverr, rdata));

    apb_read(REG_ID, value);
    apb_read(REG_CTRL, value);
    apb_read(REG_STATUS, value);
    apb_read(REG_ERROR, value);
    apb_read(REG_MBX_STATUS, value);
    for (int thread = 0; thread < THREADS; thread++)
      apb_read(REG_ITR_STATUS + 12'(4 * thread), value);

    // CTRL, with bits 1:0 of the address ignored
    for (int pattern = 0; pattern < 8; pattern++) begin
      apb_write(REG_CTRL | 12'(pattern % 4), 32'(pattern));
      apb_read(REG_CTRL, value);
    end
    apb_write(REG_CTRL, 32'h7);

    // unlisted addresses and writes to read-only registers
    foreach (unlisted[index]) begin
      apb_read(unlisted[index], value);
      apb_write(unlisted[index], $urandom());
    end
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_MBX_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_ITR_STATUS + 12'h4, 32'hFFFF_FFFF);
    apb_read(REG_ID, value);
    apb_read(REG_ITR_STATUS + 12'h4, value);

    // ERROR: set every bit, then clear them one at a time
    void'(op_read(0, 0, 1, {1'b1, 4'b0, 2'b10, 6'd0}, 0, '0));
    void'(wb_write(1, {1'b1, 4'b0, 2'b11, 6'd5}, 32'h1));
    void'(op_read(1, 0, 1, {1'b1, 4'b0, 2'b01, 4'b0, 2'b11}, 0, '0));
    void'(op_read(2, 0, 1, itr_address(2, 0), 0, '0, 0));
    wait_quiet();
    apb_write(REG_CTRL, 32'h0);
    for (int link = 0; link < LINKS; link++)
      void'(wb_write(link, mailbox_address(link), 32'h1, 0));
    wait_quiet();
    apb_write(REG_CTRL, 32'h7);
    apb_read(REG_ERROR, value);
    if (value[4:0] !== 5'h1F)
      fail($sformatf("ERROR reads %02h after every error", value[4:0]));
    for (int index = 0; index < 5; index++) begin
      apb_write(REG_ERROR, 32'h1 << index);
      apb_read(REG_ERROR, value);
    end
    apb_write(REG_ERROR, 32'h0);
    apb_read(REG_ERROR, value);

    // an APB reset alone in the middle of a CTRL write, with traffic running
    fill_words(0, 16);
    for (int round = 0; round < 10; round++) begin
      logic [31:0] written;
      logic [2:0] ctrl_old;
      written = 32'h0 | (round + 3) % 8;
      ctrl_old = model.ctrl;
      for (int lane = 0; lane < LANES; lane++) begin
        op_gen[lane] = GEN_RANDOM;
        wb_gen[lane] = GEN_RANDOM;
        if_gen[lane] = GEN_RANDOM;
      end
      fork
        begin
          apb_write(REG_CTRL, written);
        end
        begin
          repeat (1 + round) @(negedge apb_pclk);
          #(3.0 + 5.0 * (round % 3));
          apb_presetn = 0;
          repeat (3) @(negedge apb_pclk);
          apb_presetn = 1;
        end
      join
      // first access right after the reset ends
      apb_read(REG_CTRL, value);
      check_reset_wait();
      if (value[2:0] !== written[2:0] && value[2:0] !== ctrl_old)
        fail($sformatf("CTRL reads %0d after an abandoned write of %0d over %0d", value[2:0], written[2:0], ctrl_old));
      apb_write(REG_CTRL, 32'h7);
      stop_generators();
      wait_quiet();
    end
    for (int thread = 0; thread < THREADS; thread++)
      apb_read(REG_ITR_STATUS + 12'(4 * thread), value);
    apb_read(REG_MBX_STATUS, value);
    apb_access(0, REG_ID, '0, rdata, slverr, completed, waited);
    if (rdata !== ID_VALUE || slverr)
      fail("ID wrong after APB resets");
  endtask

  // 9. Memory BIST through the TAP

  task automatic poll_bist_done(output logic [31:0] status, input int limit = 400);
    tap_ir(IR_BIST_STATUS);
    for (int poll = 0; poll < limit; poll++) begin
      tap_dr(14, '0, status);
      if (status[1])
        return;
      repeat (20) @(negedge tap_tck);
    end
    fail("BIST never reported done");
  endtask

  task automatic bist_start(logic [11:0] mask);
    logic [31:0] captured;
    bist_relax = 1;
    bist_care = 32'h0;
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {19'b0, mask, 1'b0}, captured);
    for (int macro = 0; macro < 12; macro++)
      if (mask[macro])
        model.forget_macro(macro, cycle);
    tap_dr(13, {19'b0, mask, 1'b1}, captured);
    if (captured[12:1] !== mask || captured[0] !== 1'b0)
      fail($sformatf("BIST_CTRL captured %04h, expected mask %03h with start 0", captured[12:0], mask));
  endtask

  task automatic bist_finish(logic [11:0] mask);
    logic [31:0] status;
    logic [31:0] value;
    poll_bist_done(status);
    for (int macro = 0; macro < 12; macro++)
      if (mask[macro])
        $display("note: BIST macro %0d pass bit %0d in a run with mask %03h", macro, status[2 + macro], mask);
    if (status[13:2] !== mask || status[0] !== 1'b0)
      fail($sformatf("BIST_STATUS reads %04h after a run with mask %03h", status[13:0], mask));
    wait_cycles(40);
    bist_relax = 0;
    bist_value = {12'b0, mask, 8'b0000_1000};
    bist_care = 32'h000F_FF0C;
    apb_read(REG_STATUS, value);
  endtask

  task automatic check_data_words(int first_word, int count);
    for (int word = first_word; word < first_word + count; word += 2)
      for (int thread = 0; thread < THREADS; thread++)
        void'(op_read(thread % 4, thread / 4, 1, data_address(thread, word), 1, data_address(thread, word + 1)));
    wait_quiet();
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] captured;
    int ids[4];

    // TAP identity, bypass and the IR capture value
    tap_reset();
    tap_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %08h", captured));
    tap_ir(IR_BYPASS);
    tap_dr(8, 32'h000000A5, captured);
    if (captured[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifted %02h for A5", captured[7:0]));
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h", captured));

    // DR and IR scans through Pause, resumed or ended from Exit2
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {19'b0, 12'h35A, 1'b0}, captured);
    tap_scan_paused(0, 13, 5, {19'b0, 12'hC3A, 1'b0}, 1, captured);
    if (captured[12:0] !== {12'h35A, 1'b0})
      fail($sformatf("BIST_CTRL captured %04h in a paused scan, expected %04h", captured[12:0], {12'h35A, 1'b0}));
    tap_dr(13, {19'b0, 12'h35A, 1'b0}, captured);
    if (captured[12:0] !== {12'hC3A, 1'b0})
      fail($sformatf("BIST_CTRL holds %04h after a paused scan of %04h", captured[12:0], {12'hC3A, 1'b0}));
    // Six new bits over the captured 6B4. Captured bit 6 becomes start, and it is 0.
    tap_scan_paused(0, 13, 6, {26'b0, 6'b101101}, 0, captured);
    tap_dr(13, '0, captured);
    if (captured[12:0] !== {6'b101101, 7'(13'h6B4 >> 6)})
      fail($sformatf("BIST_CTRL holds %04h after an update from Exit2, expected %04h", captured[12:0],
                     {6'b101101, 7'(13'h6B4 >> 6)}));
    tap_scan_paused(1, 4, 2, {28'b0, IR_IDCODE}, 1, captured);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("Capture-IR gave %b in a paused scan", captured[3:0]));
    tap_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h after a paused IR scan", captured));
    // two new bits 10 over the captured 0101 load 1001, BIST_STATUS
    tap_scan_paused(1, 4, 2, {28'b0, 4'b0010}, 0, captured);
    tap_dr(14, 32'h3FFF, captured);
    if (captured[13:0] !== 14'h0)
      fail($sformatf("BIST_STATUS after an IR update from Exit2 shifted %04h", captured[13:0]));

    // Capture and Update with no Shift in between. BIST_CTRL loads the value
    // it captured, and the IR loads its capture value 0101, which is BYPASS.
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, {19'b0, 12'h5A3, 1'b0}, captured);
    tap_capture_update(0);
    tap_dr(13, '0, captured);
    if (captured[12:0] !== {12'h5A3, 1'b0})
      fail($sformatf("BIST_CTRL holds %04h after Capture-DR and Update-DR, expected %04h", captured[12:0],
                     {12'h5A3, 1'b0}));
    tap_capture_update(1);
    tap_dr(8, 32'h000000A5, captured);
    if (captured[7:0] !== 8'h4A)
      fail($sformatf("IR loaded from Capture-IR alone is not BYPASS (shifted %02h for A5)", captured[7:0]));

    // run 1: all 12 macros, with every port presented during the run
    fill_words(0, 4);
    bist_start(12'hFFF);
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_STATUS, value, 0);
      if (value[2])
        break;
    end
    if (!value[2])
      fail("STATUS never showed BIST running");
    wait_cycles(8);
    expect_closed = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      ids[lane] = op_read(lane, 0, 1, data_address(lane, 0), 0, '0);
      void'(wb_write(lane, data_address(lane, 100), $urandom()));
      void'(fetch(lane, 0, 3));
    end
    for (int link = 0; link < LINKS; link++)
      offer(link, $urandom());
    load(0, {3'd0, 9'd300}, random48());
    wait_cycles(300);
    expect_closed = 0;
    bist_finish(12'hFFF);
    wait_quiet();
    for (int link = 0; link < LINKS; link++)
      void'(op_read(link, 0, 1, mailbox_address(link), 0, '0));
    wait_quiet();

    // R4: after a run, with start still 1, rst_n alone must not start BIST again
    fill_words(0, 8);
    for (int lane = 0; lane < LANES; lane++)
      op_gen[lane] = GEN_RANDOM;
    wait_cycles(20);
    core_reset_pulse(10, 2.0);
    stop_generators();
    wait_open();
    wait_quiet();
    wait_cycles(100);
    apb_read(REG_STATUS, value);
    if (value[3:2] !== 2'b00)
      fail("BIST running or done after rst_n alone");
    check_data_words(0, 8);

    // Test-Logic-Reset reached through TMS clears the start bit as well
    tap_reset();
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, '0, captured);
    if (captured[0] !== 1'b0)
      fail("Test-Logic-Reset through TMS did not clear the BIST start bit");

    // run 2 on data banks 0 to 3, with a TAP reset in the middle of it
    bist_start(12'h00F);
    wait_cycles(1000);
    tap_trst_n = 0;
    repeat (3) @(negedge tap_tck);
    tap_release(1);
    tap_idle();
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail("IDCODE wrong right after a TAP reset");
    bist_finish(12'h00F);
    tap_ir(IR_BIST_CTRL);
    tap_dr(13, '0, captured);
    if (captured[0] !== 1'b0)
      fail("TAP reset did not clear the BIST start bit");
    check_data_words(0, 8);

    // run 3 on the instruction banks, then tap_trst_n alone with start still 1
    bist_start(12'hF00);
    bist_finish(12'hF00);
    fill_words(0, 8);
    for (int lane = 0; lane < LANES; lane++)
      wb_gen[lane] = GEN_RANDOM;
    wait_cycles(10);
    tap_trst_n = 0;
    repeat (2) @(negedge tap_tck);
    tap_check_held();
    wait_cycles(30);
    stop_generators();
    wait_quiet();
    wait_cycles(200);
    apb_read(REG_STATUS, value);
    if (value[2] !== 1'b0 || value[3] !== 1'b1 || value[19:8] !== 12'hF00)
      fail($sformatf("STATUS %08h after tap_trst_n alone: BIST restarted or result lost", value));
    tap_ir(IR_BIST_STATUS);
    tap_dr(14, '0, status);
    if (status[13:0] !== {12'hF00, 2'b10})
      fail($sformatf("BIST_STATUS %04h after tap_trst_n alone", status[13:0]));
    for (int word = 0; word < 16; word++)
      for (int thread = 0; thread < THREADS; thread++)
        void'(op_read(thread % 4, thread / 4, 1, data_address(thread, word), 0, '0));
    wait_quiet();
  endtask

  // 10. Each reset alone in mid-traffic

  task automatic random_traffic_on();
    for (int lane = 0; lane < LANES; lane++) begin
      op_gen[lane] = GEN_RANDOM;
      wb_gen[lane] = GEN_RANDOM;
      if_gen[lane] = GEN_RANDOM;
    end
    for (int link = 0; link < LINKS; link++) begin
      neighbor_auto[link] = 1;
      neighbor_percent[link] = 40;
      sink_percent[link] = 60;
    end
    loader_auto = 1;
  endtask

  task automatic prepare_random();
    for (int thread = 0; thread < THREADS; thread++)
      for (int pc = 0; pc < 8; pc++)
        load(1, instr_load_address(thread, pc), random48());
    for (int thread = 0; thread < THREADS; thread++)
      for (int word = 480; word < 488; word++)
        load(0, {thread[2:0], word[8:0]}, random48());
    wait_loader_idle();
    fill_words(0, 16);
  endtask

  task automatic drain_random();
    logic [31:0] value;
    stop_generators();
    wait_quiet(3000);
    for (int link = 0; link < LINKS; link++)
      neighbor_percent[link] = 100;
    wait_cycles(8);
    apb_read(REG_MBX_STATUS, value);
    apb_read(REG_ERROR, value);
    for (int thread = 0; thread < THREADS; thread++)
      apb_read(REG_ITR_STATUS + 12'(4 * thread), value);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] captured;
    bit slverr;
    bit completed;
    int waited;

    prepare_random();
    tap_reset();

    // rst_n alone, between clock edges, with a word waiting on every outbound link
    for (int round = 0; round < 3; round++) begin
      random_traffic_on();
      for (int link = 0; link < LINKS; link++)
        sink_percent[link] = 0;
      for (int link = 0; link < LINKS; link++)
        void'(wb_write(link, mailbox_address(link), 32'h9000_0000 + link));
      wait_cycles(60 + 13 * round);
      fork
        core_reset_pulse(24 + round, 1.3 + round);
        begin
          // every port gets a request that waits through the reset
          wait_cycles(3);
          stop_generators();
          for (int link = 0; link < LINKS; link++)
            neighbor_percent[link] = 100;
          for (int lane = 0; lane < LANES; lane++) begin
            void'(op_read(lane, 0, 1, data_address(lane, 3), 1, data_address(lane, 4)));
            void'(wb_write(lane, data_address(lane, 5), $urandom()));
            void'(fetch(lane, 0, 2));
          end
          load(1, instr_load_address(round, 5), random48());
          offer(0, $urandom());
          // an APB access while the core is in reset ends at once with pslverr
          wait_cycles(8);
          apb_access(0, REG_ID, '0, value, slverr, completed, waited);
          if (!slverr || waited > 6)
            fail($sformatf("APB read in core reset: pslverr %b after %0d cycles", slverr, waited));
        end
      join
      for (int link = 0; link < LINKS; link++)
        sink_percent[link] = 100;
      wait_open();
      if (!open_presented)
        fail("bench had no request on some port in the first open cycle");
      apb_poll_id();
      wait_quiet(3000);
      apb_read(REG_CTRL, value);
      apb_read(REG_ERROR, value);
      apb_read(REG_MBX_STATUS, value);
      for (int thread = 0; thread < THREADS; thread++)
        apb_read(REG_ITR_STATUS + 12'(4 * thread), value);
      // Tried once, because a random request still retrying after the reset
      // may already have popped the word offered during it.
      void'(op_read(0, 0, 1, mailbox_address(0), 0, '0, 0));
      wait_quiet();
      wait_loader_idle();
    end

    // With scan_mode 1 the core reset follows rst_n directly, so the ports
    // close as soon as it falls, before any edge of clk. scan_mode returns to
    // 0 while rst_n is still low, once the synchronizer's output is low too.
    wait_quiet();
    @(negedge clk);
    scan_mode = 1;
    #(1.3);
    rst_n = 0;
    #(0.5);
    check_forced(pe_op_stall, pe_op_blocked, pe_op_rvalid, pe_if_stall, pe_if_rvalid, pe_wb_stall, pe_wb_blocked,
                 ldr_ready, mbx_in_ready, mbx_out_valid);
    wait_cycles(6);
    scan_mode = 0;
    wait_cycles(2);
    #(1.3);
    rst_n = 1;
    wait_open();
    apb_poll_id();
    wait_quiet();

    // apb_presetn alone in mid-traffic and in mid-access
    random_traffic_on();
    for (int round = 0; round < 3; round++) begin
      fork
        apb_read(REG_MBX_STATUS, value, 0);
        begin
          repeat (1 + round) @(negedge apb_pclk);
          #(7.0);
          apb_presetn = 0;
          repeat (4) @(negedge apb_pclk);
          #(3.0);
          apb_presetn = 1;
        end
      join
      apb_read(REG_ID, value);
      check_reset_wait();
      apb_read(REG_STATUS, value);
      wait_cycles(30);
    end

    // tap_trst_n alone in mid-traffic and in mid-scan, then a scan right after it
    fork
      begin
        tap_ir(IR_BYPASS, 0);
        tap_dr(32, 32'hFFFF_FFFF, captured);
      end
      begin
        repeat (7) @(negedge tap_tck);
        #(11.0);
        tap_trst_n = 0;
        tap_abort = 1;
        repeat (2) @(negedge tap_tck);
        #(5.0);
        tap_abort = 0;
        tap_release(1);
      end
    join
    tap_idle();
    tap_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h right after tap_trst_n", captured));
    tap_ir(IR_BYPASS);
    tap_dr(8, 32'h3C, captured);
    if (captured[7:0] !== 8'h78)
      fail($sformatf("BYPASS after tap_trst_n shifted %02h", captured[7:0]));

    // once more from BYPASS, with TMS 0 while the TAP must hold Test-Logic-Reset
    tap_trst_n = 0;
    repeat (2) @(negedge tap_tck);
    tap_check_held();
    wait_cycles(50);
    drain_random();
    apb_read(REG_STATUS, value);
  endtask

  // 11. Constrained-random traffic on every port

  task automatic test_random();
    logic [31:0] value;
    logic [11:0] registers[5] = '{REG_ID, REG_CTRL, REG_STATUS, REG_ERROR, REG_MBX_STATUS};

    prepare_random();
    random_traffic_on();
    for (int step = 0; step < 40; step++) begin
      if (step == 15)
        apb_write(REG_CTRL, 32'h5);
      if (step == 22)
        apb_write(REG_CTRL, 32'h7);
      if (step % 3 == 0)
        apb_read(REG_ITR_STATUS + 12'(4 * $urandom_range(7)), value);
      else
        apb_read(registers[$urandom_range(4)], value);
      if (step == 30)
        apb_write(REG_ERROR, 32'h1F);
      wait_cycles(40);
    end
    drain_random();
    note($sformatf("random traffic: %0d operand requests done, %0d refused, %0d conflict cycles", op_completed,
                   op_refused, op_conflicts));
    note($sformatf("random traffic: %0d writebacks done, %0d refused, %0d conflict cycles", wb_granted,
                   wb_refused, wb_conflicts));
  endtask

  // 12. Core reset against APB reads

  // Phase of clk, in fifths of a cycle, at the setup edge of a read started at
  // this falling edge of apb_pclk
  function automatic int setup_phase();
    real lead;
    lead = $realtime + 1.5 * APB_PERIOD_NS - last_rise;
    lead -= period_ns * $floor(lead / period_ns);
    return int'($floor(5.0 * lead / period_ns)) % 5;
  endfunction

  // rst_n falls 0 to 12 core cycles after the setup edge of an ID or CTRL read,
  // in steps of a third of a cycle, with each of the five phases of clk that
  // an edge of apb_pclk can have. A read that meets the reset must answer its
  // value or pslverr, never a value cleared by the reset.
  task automatic test_apb_reset();
    logic [11:0] addresses[2] = '{REG_ID, REG_CTRL};
    logic [2:0] ctrl_value;
    logic [31:0] expected;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int waited;
    real offset_ns;
    bit fell;
    bit met;
    int reads = 0;
    int early = 0;
    int refused = 0;
    int wrong = 0;

    ctrl_value = 3'b111;
    for (int phase = 0; phase < 5; phase++)
      for (int step = 0; step <= 36; step++)
        foreach (addresses[index]) begin
          // CTRL away from its reset value before most reads
          if (addresses[index] == REG_CTRL && step % 4 != 3) begin
            ctrl_value = 3'(1 + (step + phase) % 6);
            apb_write(REG_CTRL, 32'(ctrl_value));
          end
          expected = addresses[index] == REG_ID ? ID_VALUE : 32'(ctrl_value);

          // The rated clocks give every phase within five edges of apb_pclk.
          @(negedge apb_pclk);
          for (int tries = 0; tries < 5 && setup_phase() != phase; tries++)
            @(negedge apb_pclk);
          offset_ns = step * period_ns / 3.0;
          fell = 0;
          fork
            begin
              apb_access(0, addresses[index], '0, rdata, slverr, completed, waited);
              met = fell;
            end
            begin
              wait (apb_psel === 1'b1);
              @(posedge apb_pclk);
              #(offset_ns);
              rst_n = 0;
              fell = 1;
              #(8 * period_ns);
              rst_n = 1;
            end
          join

          reads++;
          if (!met)
            early++;
          if (completed && slverr)
            refused++;
          else if (completed && rdata !== expected) begin
            wrong++;
            fail($sformatf("read of %03h gave %08h without pslverr, expected %08h (rst_n fell %0.3f ns after setup)",
                           addresses[index], rdata, expected, offset_ns));
          end

          // core up again, CTRL back at 111
          wait_open();
          apb_poll_id();
          ctrl_value = 3'b111;
          apb_read(REG_CTRL, rdata);
        end
    note($sformatf("%0d reads, %0d of them done before rst_n fell: %0d answered pslverr, %0d their value, %0d another value",
                   reads, early, refused, reads - refused - wrong, wrong));
  endtask

  // Run selection, watchdog and verdict

  initial begin
    int seed = 0;
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = new();
    for (int link = 0; link < LINKS; link++)
      links[link] = new();
    order_restart();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    start_up();
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "handshake": test_handshake();
      "mailbox": test_mailbox();
      "ordering": test_ordering();
      "loader": test_loader();
      "refuse": test_refuse();
      "apb": test_apb();
      "bist": test_bist();
      "resets": begin
        test_apb_reset();
        test_resets();
      end
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish();
  end

  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    finish();
  end

  function automatic void finish();
    $display("note: %0d operand requests, %0d writebacks, %0d fetches, %0d loader writes in %0d cycles",
             op_completed, wb_granted, fetch_granted, loader_taken, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  endfunction

endmodule
