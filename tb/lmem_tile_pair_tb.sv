// Two tiles joined east to west as on the chip, with resets of tile B in mid-transfer
module lmem_tile_pair_tb;

  real period_ns = 8.333;
  logic clk = 0;
  realtime last_rise = 0.0;
  int cycle = 0;
  int failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        last_rise = $realtime;
        cycle++;
      end
      clk = ~clk;
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  // Tile A's east link faces tile B's west link
  logic rst_a = 0;
  logic rst_b = 0;
  logic        ab_valid;
  logic [31:0] ab_data;
  logic        ab_ready;
  logic        ba_valid;
  logic [31:0] ba_data;
  logic        ba_ready;

  lmem_tile_pair_node #(.TAG(8'hA0), .LINK(1), .SEED(11)) tile_a (
    .clk      (clk),
    .rst_n    (rst_a),
    .cycle    (cycle),
    .in_valid (ba_valid),
    .in_data  (ba_data),
    .in_ready (ba_ready),
    .out_valid(ab_valid),
    .out_data (ab_data),
    .out_ready(ab_ready)
  );

  lmem_tile_pair_node #(.TAG(8'hB0), .LINK(2), .SEED(23)) tile_b (
    .clk      (clk),
    .rst_n    (rst_b),
    .cycle    (cycle),
    .in_valid (ab_valid),
    .in_data  (ab_data),
    .in_ready (ab_ready),
    .out_valid(ba_valid),
    .out_data (ba_data),
    .out_ready(ba_ready)
  );

  // Link outputs may change only at a rising edge of clk. A change anywhere
  // else is what the neighbor's flops can catch inside their setup window.
  int off_edge = 0;

  always @(ab_valid or ab_ready or ba_valid or ba_ready or ab_data or ba_data) begin
    if ($realtime > 0.0 && $realtime != last_rise) begin
      off_edge++;
      if (off_edge <= 5)
        fail($sformatf("link signal changed %.3f ns after the last rising edge of clk (ab %b/%b ba %b/%b)",
                       $realtime - last_rise, ab_valid, ab_ready, ba_valid, ba_ready));
    end
  end

  // Transfers, sampled in the middle of the cycle before their edge
  logic [31:0] ab_words[$];
  int          ab_cycles[$];
  logic [31:0] ba_words[$];
  int          ba_cycles[$];

  always @(negedge clk) begin
    if (ab_valid && ab_ready) begin
      ab_words.push_back(ab_data);
      ab_cycles.push_back(cycle);
    end
    if (ba_valid && ba_ready) begin
      ba_words.push_back(ba_data);
      ba_cycles.push_back(cycle);
    end
  end

  // Neighbor resets
  typedef enum int { EVENT_SENDING, EVENT_RECEIVING, EVENT_BACKPRESSURE } event_e;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits at negedges for the condition, then moves to the given offset from
  // the next rising edge (negative: before it)
  task automatic reset_tile_b(event_e kind, real assert_offset_ns, int low_cycles, real release_offset_ns);
    int limit;
    int before_scratch;
    int before_received;
    limit = 400;
    forever begin
      @(negedge clk);
      limit--;
      if (limit == 0) begin
        fail($sformatf("no moment found for reset event %s", kind.name()));
        break;
      end
      if (kind == EVENT_SENDING && ba_valid && ba_ready)
        break;
      if (kind == EVENT_RECEIVING && ab_valid && ab_ready)
        break;
      if (kind == EVENT_BACKPRESSURE && ab_valid && !ab_ready && ba_valid && !ba_ready)
        break;
    end
    #(period_ns / 2.0 + assert_offset_ns);
    rst_b = 0;
    $display("tile B rst_n falls at %.3f ns, %.3f ns after a rising edge of clk (%s), link ab %b/%b ba %b/%b",
             $realtime, $realtime - last_rise, kind.name(), ab_valid, ab_ready, ba_valid, ba_ready);
    before_scratch = tile_a.scratch_checks;
    before_received = tile_a.received.size();
    wait_cycles(low_cycles);
    #(period_ns / 2.0 + release_offset_ns);
    rst_b = 1;
    $display("tile B rst_n rises at %.3f ns", $realtime);
    limit = 20;
    while (tile_b.in_reset && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (tile_b.in_reset)
      fail("tile B ports did not open after its reset");
    if (tile_a.scratch_checks <= before_scratch)
      fail("tile A did no data-word read while tile B was in reset");
    $display("tile B open again at cycle %0d: tile A read %0d mailbox words and checked %0d data words meanwhile",
             cycle, tile_a.received.size() - before_received, tile_a.scratch_checks - before_scratch);
  endtask

  // Scoreboard

  function automatic int life_at(int at_cycle);
    int life;
    life = -1;
    foreach (tile_b.open_cycles[index])
      if (tile_b.open_cycles[index] <= at_cycle)
        life = index;
    return life;
  endfunction

  function automatic bit prefix(logic [31:0] shorter[$], logic [31:0] longer[$]);
    if (shorter.size() > longer.size())
      return 0;
    foreach (shorter[index])
      if (shorter[index] !== longer[index])
        return 0;
    return 1;
  endfunction

  function automatic string first_difference(logic [31:0] got[$], logic [31:0] expected[$]);
    int count;
    count = got.size() < expected.size() ? got.size() : expected.size();
    for (int index = 0; index < count; index++)
      if (got[index] !== expected[index])
        return $sformatf("word %0d is %08h, expected %08h", index, got[index], expected[index]);
    return $sformatf("%0d words, expected %0d", got.size(), expected.size());
  endfunction

  task automatic judge();
    int lives;
    lives = tile_b.open_cycles.size();

    // A never resets: it reads every word that B handed over, once and in order
    if (tile_a.received.size() != ba_words.size() || !prefix(tile_a.received, ba_words))
      fail($sformatf("tile A mailbox reads differ from the words B sent: %s",
                     first_difference(tile_a.received, ba_words)));
    if (ab_words.size() != tile_a.granted.size() || !prefix(ab_words, tile_a.granted))
      fail($sformatf("words that left tile A differ from its granted writebacks: %s",
                     first_difference(ab_words, tile_a.granted)));

    for (int life = 0; life < lives; life++) begin
      logic [31:0] sent[$];
      logic [31:0] written[$];
      logic [31:0] arrived[$];
      logic [31:0] read[$];
      bit last;
      last = life == lives - 1;
      foreach (ba_words[index])
        if (life_at(ba_cycles[index]) == life)
          sent.push_back(ba_words[index]);
      foreach (tile_b.granted[index])
        if (tile_b.granted_life[index] == life)
          written.push_back(tile_b.granted[index]);
      foreach (ab_words[index])
        if (life_at(ab_cycles[index]) == life)
          arrived.push_back(ab_words[index]);
      foreach (tile_b.received[index])
        if (tile_b.received_life[index] == life)
          read.push_back(tile_b.received[index]);

      // B to A: what left B in this life is what B's PE wrote, less at most
      // the word in its outbound register when the reset came
      if (!prefix(sent, written) || (last ? sent.size() != written.size() : written.size() - sent.size() > 1))
        fail($sformatf("tile B life %0d: words sent differ from its writebacks: %s", life,
                       first_difference(sent, written)));

      // A to B: B reads what reached it in this life, and in the last life all of it
      if (!prefix(read, arrived) || (last && read.size() != arrived.size()))
        fail($sformatf("tile B life %0d: mailbox reads differ from the words that reached it: %s", life,
                       first_difference(read, arrived)));

      $display("tile B life %0d: sent %0d of %0d written, read %0d of %0d arrived", life, sent.size(),
               written.size(), read.size(), arrived.size());
      if (life > 0 && (sent.size() < 10 || read.size() < 10))
        fail($sformatf("traffic did not resume in tile B life %0d", life));
    end
    if (lives != 4)
      fail($sformatf("tile B opened %0d times, expected 4", lives));
    if (off_edge > 0)
      fail($sformatf("%0d link signal changes away from the rising edge of clk", off_edge));
    if (tile_a.scratch_checks < 50 || tile_b.scratch_checks < 50)
      fail($sformatf("too few data-word checks (A %0d, B %0d)", tile_a.scratch_checks, tile_b.scratch_checks));
    failures += tile_a.failures + tile_b.failures;
    $display("tile A read %0d words from B, B read %0d words from A, data-word checks A %0d B %0d",
             tile_a.received.size(), tile_b.received.size(), tile_a.scratch_checks, tile_b.scratch_checks);
  endtask

  // Sequence
  initial begin
    #(period_ns * 8 + 2.0);
    rst_a = 1;
    rst_b = 1;
    wait (!tile_a.in_reset && !tile_b.in_reset);
    tile_a.send_enable = 1;
    tile_b.send_enable = 1;
    wait_cycles(150);

    // Setup window of an edge at which B hands a word to A. A's FIFO holds
    // some of B's words when the reset comes, and A reads them while B is
    // still in reset.
    tile_a.read_enable = 0;
    wait_cycles(10);
    fork
      reset_tile_b(EVENT_SENDING, -0.05, 10, 0.01);
      begin
        wait (tile_b.in_reset);
        wait_cycles(6);
        tile_a.read_enable = 1;
      end
    join
    wait_cycles(150);

    // hold window of an edge at which A hands a word to B
    reset_tile_b(EVENT_RECEIVING, 0.005, 7, period_ns / 2.0 + 0.3);
    wait_cycles(150);

    // Both FIFOs full, so both outbound words wait. B's is lost with its
    // reset, and A's goes over once B is open again.
    tile_a.read_enable = 0;
    tile_b.read_enable = 0;
    wait_cycles(40);
    reset_tile_b(EVENT_BACKPRESSURE, -0.2, 12, -0.05);
    tile_a.read_enable = 1;
    tile_b.read_enable = 1;
    wait_cycles(200);

    // drain
    tile_a.send_enable = 0;
    tile_b.send_enable = 0;
    tile_a.pauses = 0;
    tile_b.pauses = 0;
    wait_cycles(300);
    judge();
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(period_ns * 4000);
    fail("watchdog");
    $display("FAIL: watchdog");
    $finish;
  end

endmodule

// One tile with a PE model on lanes 0 to 2. Lane 0 writes a numbered stream
// of words to the outbound register of LINK, lane 1 reads the inbound FIFO of
// LINK, and lane 2 writes and reads back data words of thread 2.
module lmem_tile_pair_node #(
  parameter logic [7:0] TAG = 8'hA0,
  parameter int LINK = 1,
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready
);

  localparam logic [12:0] MAILBOX = 13'h1040 | 13'(LINK);

  logic [3:0]   pe_op_valid_a = '0;
  logic [3:0]   pe_op_thread = '0;
  logic [51:0]  pe_op_addr_a = '0;
  wire  [3:0]   pe_op_stall;
  wire  [3:0]   pe_op_blocked;
  wire  [3:0]   pe_op_rvalid;
  wire  [127:0] pe_op_rdata_a;
  wire  [127:0] pe_op_rdata_b;
  logic [3:0]   pe_wb_valid = '0;
  logic [51:0]  pe_wb_addr = '0;
  logic [127:0] pe_wb_data = '0;
  wire  [3:0]   pe_wb_stall;
  wire  [3:0]   pe_wb_blocked;
  wire  [3:0]   pe_if_stall;
  wire  [3:0]   pe_if_rvalid;
  wire  [191:0] pe_if_rdata;
  wire  [2:0]   link_in_ready;
  wire  [2:0]   link_out_valid;
  wire  [31:0]  link_out_data[3];
  wire          ldr_ready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          tap_tdo;
  wire  [7:0]   scan_out;
  logic         apb_pclk = 0;
  logic         apb_presetn = 0;
  logic         tap_tck = 0;
  logic         tap_trst_n = 0;

  always #10.0 apb_pclk = ~apb_pclk;
  always #25.0 tap_tck = ~tap_tck;

  initial begin
    #100.0;
    apb_presetn = 1;
    tap_trst_n = 1;
  end

  lmem_tile tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .pe_if_valid    (4'b0),
    .pe_if_thread   (4'b0),
    .pe_if_pc       (28'b0),
    .pe_if_stall    (pe_if_stall),
    .pe_if_rvalid   (pe_if_rvalid),
    .pe_if_rdata    (pe_if_rdata),
    .pe_op_valid_a  (pe_op_valid_a),
    .pe_op_valid_b  (4'b0),
    .pe_op_thread   (pe_op_thread),
    .pe_op_addr_a   (pe_op_addr_a),
    .pe_op_addr_b   (52'b0),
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
    .mbx_n_in_valid (LINK == 0 ? in_valid : 1'b0),
    .mbx_n_in_data  (LINK == 0 ? in_data : 32'b0),
    .mbx_n_in_ready (link_in_ready[0]),
    .mbx_n_out_valid(link_out_valid[0]),
    .mbx_n_out_data (link_out_data[0]),
    .mbx_n_out_ready(LINK == 0 ? out_ready : 1'b0),
    .mbx_e_in_valid (LINK == 1 ? in_valid : 1'b0),
    .mbx_e_in_data  (LINK == 1 ? in_data : 32'b0),
    .mbx_e_in_ready (link_in_ready[1]),
    .mbx_e_out_valid(link_out_valid[1]),
    .mbx_e_out_data (link_out_data[1]),
    .mbx_e_out_ready(LINK == 1 ? out_ready : 1'b0),
    .mbx_w_in_valid (LINK == 2 ? in_valid : 1'b0),
    .mbx_w_in_data  (LINK == 2 ? in_data : 32'b0),
    .mbx_w_in_ready (link_in_ready[2]),
    .mbx_w_out_valid(link_out_valid[2]),
    .mbx_w_out_data (link_out_data[2]),
    .mbx_w_out_ready(LINK == 2 ? out_ready : 1'b0),
    .ldr_valid      (1'b0),
    .ldr_ready      (ldr_ready),
    .ldr_ibank      (1'b0),
    .ldr_addr       (12'b0),
    .ldr_data       (48'b0),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'b0),
    .apb_pwdata     (32'b0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'b0),
    .scan_out       (scan_out)
  );

  assign in_ready = link_in_ready[LINK];
  assign out_valid = link_out_valid[LINK];
  assign out_data = link_out_data[LINK];

  // PE state
  int failures = 0;
  bit in_reset = 1;
  bit released = 0;
  bit forced = 0;
  int edges_low = 0;
  int open_cycles[$];
  int life = -1;
  bit send_enable = 0;
  bit read_enable = 1;
  bit pauses = 1;
  int random_state = SEED;

  int          send_next = 0;
  int          send_highest = 0;
  bit          send_busy = 0;
  int          send_seq = 0;
  logic [31:0] granted[$];
  int          granted_life[$];

  bit          read_busy = 0;
  int          read_pause = 0;
  int          read_due[$];
  logic [31:0] received[$];
  int          received_life[$];

  typedef enum int { SCRATCH_WRITE, SCRATCH_WRITING, SCRATCH_READ, SCRATCH_READING, SCRATCH_RETURN } scratch_e;
  scratch_e    scratch = SCRATCH_WRITE;
  int          scratch_word = 0;
  logic [31:0] scratch_value = '0;
  int          scratch_due = 0;
  int          scratch_checks = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0t cycle %0d tile %02h: %s", $time, cycle, TAG, message);
  endfunction

  function automatic int random_below(int limit);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fff_ffff) % limit;
  endfunction

  function automatic logic [31:0] stream_word(int seq);
    return {TAG, 8'(life), 16'(seq)};
  endfunction

  function automatic logic [12:0] scratch_address(int word);
    return {1'b0, 3'd2, 9'(word)};
  endfunction

  function automatic void forget_requests();
    send_busy = 0;
    send_next = 0;
    send_highest = 0;
    read_busy = 0;
    read_due.delete();
    scratch = SCRATCH_WRITE;
  endfunction

  always @(posedge clk)
    edges_low = rst_n === 1'b1 ? 0 : edges_low + 1;

  // Inputs change at the negedge, and the stall outputs, decided from
  // registered state, are already final for the cycle there.
  always @(negedge clk) begin
    logic [3:0] op_stall;
    logic [3:0] op_blocked;
    logic [3:0] op_rvalid;
    logic [3:0] wb_stall;
    logic [3:0] wb_blocked;
    bit observe;
    bit running;

    op_stall = pe_op_stall;
    op_blocked = pe_op_blocked;
    op_rvalid = pe_op_rvalid;
    wb_stall = pe_wb_stall;
    wb_blocked = pe_wb_blocked;

    // reset and opening
    if (rst_n !== 1'b1 && !in_reset) begin
      in_reset = 1;
      released = 0;
      forced = 0;
    end
    if (in_reset && rst_n === 1'b1)
      released = 1;
    if (in_reset && !forced && edges_low >= 3) begin
      forced = 1;
      forget_requests();
    end

    // Link ports are forced low from the third edge after rst_n falls until
    // the PE ports open
    if (forced && op_stall !== 4'h0 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("link ports not closed in reset (in_ready %b out_valid %b)", in_ready, out_valid));

    if (forced && released && op_stall === 4'h0) begin
      in_reset = 0;
      forced = 0;
      life++;
      open_cycles.push_back(cycle);
      forget_requests();
    end

    // Outcomes stay real until the ports are forced
    observe = !in_reset || !forced;
    running = !in_reset;

    if (observe) begin
      // lane 0: registered writeback
      if (send_busy) begin
        if (!wb_stall[0]) begin
          granted.push_back(stream_word(send_seq));
          granted_life.push_back(life);
          send_busy = 0;
        end else if (wb_blocked[0]) begin
          send_busy = 0;
          send_next = send_seq;
        end
      end

      // lane 1: registered read and returns
      if (read_busy) begin
        if (!op_stall[1]) begin
          read_due.push_back(cycle + 4);
          read_busy = 0;
          if (pauses && random_below(24) == 0)
            read_pause = 5 + random_below(20);
        end else if (op_blocked[1]) begin
          read_busy = 0;
        end
      end
      if (op_rvalid[1]) begin
        if (read_due.size() == 0 || read_due[0] != cycle)
          fail("mailbox read returned at an unexpected cycle");
        else begin
          void'(read_due.pop_front());
          received.push_back(pe_op_rdata_a[63:32]);
          received_life.push_back(life);
        end
      end else if (read_due.size() > 0 && read_due[0] == cycle)
        fail("mailbox read did not return 4 cycles after completing");

      // lane 2: scratch word written, then read back
      case (scratch)
        SCRATCH_WRITING:
          if (!wb_stall[2])
            scratch = SCRATCH_READ;
          else if (wb_blocked[2])
            fail("data-word writeback refused");
        SCRATCH_READING:
          if (!op_stall[2]) begin
            scratch = SCRATCH_RETURN;
            scratch_due = cycle + 4;
          end else if (op_blocked[2])
            fail("data-word read refused");
        SCRATCH_RETURN:
          if (cycle == scratch_due) begin
            if (op_rvalid[2] !== 1'b1)
              fail("data-word read did not return");
            else if (pe_op_rdata_a[95:64] !== scratch_value)
              fail($sformatf("data word %0d read %08h, wrote %08h", scratch_word, pe_op_rdata_a[95:64],
                             scratch_value));
            else
              scratch_checks++;
            scratch_word = (scratch_word + 7) % 512;
            scratch = SCRATCH_WRITE;
          end
        default: ;
      endcase
    end

    // presentations for this cycle
    pe_wb_valid = '0;
    pe_op_valid_a = '0;
    // A word once presented is presented until taken, and again after a
    // refusal, also once sending has been switched off
    if (running && (send_enable || send_next < send_highest)) begin
      pe_wb_valid[0] = 1;
      pe_wb_addr[12:0] = MAILBOX;
      pe_wb_data[31:0] = stream_word(send_next);
      if (send_next >= send_highest)
        send_highest = send_next + 1;
      if (!wb_stall[0]) begin
        send_busy = 1;
        send_seq = send_next;
        send_next++;
      end
    end

    if (read_pause > 0)
      read_pause--;
    if (running && read_enable && read_pause == 0 && !read_busy) begin
      pe_op_valid_a[1] = 1;
      pe_op_thread[1] = 0;
      pe_op_addr_a[25:13] = MAILBOX;
      if (!op_stall[1])
        read_busy = 1;
    end

    if (running && scratch == SCRATCH_WRITE) begin
      scratch_value = {TAG, 8'hD0, 16'(scratch_checks)};
      pe_wb_valid[2] = 1;
      pe_wb_addr[38:26] = scratch_address(scratch_word);
      pe_wb_data[95:64] = scratch_value;
      if (!wb_stall[2])
        scratch = SCRATCH_WRITING;
    end else if (running && scratch == SCRATCH_READ) begin
      pe_op_valid_a[2] = 1;
      pe_op_thread[2] = 0;
      pe_op_addr_a[38:26] = scratch_address(scratch_word);
      if (!op_stall[2])
        scratch = SCRATCH_READING;
    end
  end

endmodule
