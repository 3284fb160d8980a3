// Reference model of lmem_tile at the transaction level, judged from the ports
package lmem_ref_model;

  localparam int LANES = 4;
  localparam int THREADS = 8;
  localparam int ENTRIES = 8;
  localparam int LINKS = 3;
  localparam int FIFO_DEPTH = 8;
  localparam int DATA_BANKS = 8;
  localparam int DATA_WORDS = 4096;
  localparam int INSTR_ROWS = 1024;
  localparam int NEVER = 32'h7fff_ffff;

  localparam logic [31:0] ID_VALUE = 32'h4C4D_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h0001_4C4D;

  // APB offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_MBX_STATUS = 12'h010;
  localparam logic [11:0] REG_ITR_STATUS = 12'h040;

  // ERROR bits
  localparam int ERR_OP_DECODE = 0;
  localparam int ERR_WB_DECODE = 1;
  localparam int ERR_LINK = 2;

  typedef enum int {
    TARGET_NONE,
    TARGET_DATA,
    TARGET_ITR,
    TARGET_MAILBOX,
    TARGET_DECODE
  } target_kind_e;

  typedef enum int {
    OUTCOME_GRANTED,
    OUTCOME_CONFLICT,
    OUTCOME_REFUSED
  } outcome_e;

  typedef struct packed {
    target_kind_e kind;
    int word;
    int bank;
    int thread;
    int entry;
    int link;
  } target_t;

  typedef struct packed {
    bit valid_a;
    bit valid_b;
    bit thread;
    logic [12:0] addr_a;
    logic [12:0] addr_b;
    int id;
    int taken;
    int retries;
  } op_request_t;

  typedef struct packed {
    logic [12:0] addr;
    logic [31:0] data;
    int id;
    int presented;
    int retries;
  } wb_request_t;

  typedef struct packed {
    bit check;
    bit from_memory;
    logic [31:0] value;
    int word;
    int low;
    int high;
  } operand_expect_t;

  typedef struct packed {
    logic [47:0] value;
    bit unknown;
    bit loader;
    int presented;
    int granted;
  } history_entry_t;

  typedef struct packed {
    bit ibank;
    int index;
    int position;
    int taken;
  } loader_write_t;

  function automatic logic [12:0] data_address(int thread, int word);
    return {1'b0, thread[2:0], word[8:0]};
  endfunction

  function automatic logic [12:0] itr_address(int thread, int entry);
    return {1'b1, 4'b0000, 2'b00, thread[2:0], entry[2:0]};
  endfunction

  function automatic logic [12:0] mailbox_address(int link);
    return {1'b1, 4'b0000, 2'b01, 4'b0000, link[1:0]};
  endfunction

  function automatic int data_bank(int word);
    return {word[10:9], word[0]};
  endfunction

  function automatic target_t decode(logic [12:0] addr, bit is_read, int requester, int depth);
    target_t target;
    target = '0;
    target.kind = TARGET_DECODE;
    if (!addr[12]) begin
      target.kind = TARGET_DATA;
      target.word = int'(addr[11:0]);
      target.bank = data_bank(target.word);
    end else if (addr[7:6] == 2'b00) begin
      target.thread = int'(addr[5:3]);
      target.entry = int'(addr[2:0]);
      if (target.entry < depth && !(is_read && target.thread != requester))
        target.kind = TARGET_ITR;
    end else if (addr[7:6] == 2'b01) begin
      target.link = int'(addr[1:0]);
      if (target.link < LINKS)
        target.kind = TARGET_MAILBOX;
    end
    return target;
  endfunction

  // Queues are wrapped in objects and always reached through a handle
  // variable, because Verilator 5.046 corrupts push, pop and delete on an
  // array element of queue type selected by a variable index.
  class history_log;
    history_entry_t entries[$];
  endclass

  class word_queue;
    logic [31:0] items[$];
  endclass

  // Every value a memory word has held, in the order of its writes. A read may
  // return any value from the newest write it must see up to the newest write
  // granted by its completion. The loader's writes are never required, since
  // they are not ordered against reads until the idle bit is seen.
  class history_memory #(int SIZE = 4096);
    history_log log[SIZE];
    int floor[SIZE];

    function new();
      for (int index = 0; index < SIZE; index++) begin
        log[index] = new();
        forget(index, 0);
      end
    endfunction

    function void forget(int index, int cycle);
      history_log words;
      history_entry_t entry;
      words = log[index];
      entry = '0;
      entry.unknown = 1;
      entry.presented = NEVER;
      entry.granted = cycle;
      words.entries.push_back(entry);
      floor[index] = words.entries.size() - 1;
    endfunction

    function int write(int index, logic [47:0] value, int presented, int granted, bit loader);
      history_log words;
      history_entry_t entry;
      words = log[index];
      entry = '0;
      entry.value = value;
      entry.loader = loader;
      entry.presented = presented;
      entry.granted = granted;
      words.entries.push_back(entry);
      return words.entries.size() - 1;
    endfunction

    function void settle(int index, int position);
      if (position > floor[index])
        floor[index] = position;
    endfunction

    function void window(int index, int taken, int granted_by, output int low, output int high);
      history_log words;
      words = log[index];
      low = floor[index];
      high = floor[index];
      for (int position = floor[index]; position < words.entries.size(); position++) begin
        if (!words.entries[position].loader && words.entries[position].presented <= taken)
          low = position;
        if (words.entries[position].granted <= granted_by)
          high = position;
      end
      if (high < low)
        high = low;
    endfunction

    // Position of the writeback granted in this cycle, or -1. Words with a
    // loader write not yet settled are left out, because the two may land in
    // either order.
    function int granted_in(int index, int cycle);
      history_log words;
      int found;
      words = log[index];
      found = -1;
      for (int position = floor[index] + 1; position < words.entries.size(); position++) begin
        if (words.entries[position].loader)
          return -1;
        if (words.entries[position].granted == cycle && !words.entries[position].unknown)
          found = position;
      end
      return found;
    endfunction

    function bit allowed(int index, int low, int high, logic [47:0] value);
      history_log words;
      words = log[index];
      for (int position = low; position <= high && position < words.entries.size(); position++)
        if (words.entries[position].unknown || words.entries[position].value == value)
          return 1;
      return 0;
    endfunction

    function string describe(int index, int low, int high);
      history_log words;
      string text;
      words = log[index];
      text = "";
      for (int position = low; position <= high && position < words.entries.size(); position++) begin
        if (words.entries[position].unknown)
          text = {text, " any"};
        else
          text = {text, $sformatf(" %0h", words.entries[position].value)};
      end
      return text;
    endfunction
  endclass

  class lmem_model;
    int depth;
    history_memory #(DATA_WORDS) data;
    history_memory #(INSTR_ROWS) instr;

    logic [31:0] itr_value[THREADS][ENTRIES];
    bit itr_full[THREADS][ENTRIES];
    bit itr_empty[THREADS][ENTRIES];

    word_queue fifo[LINKS];
    bit out_full[LINKS];
    logic [31:0] out_data[LINKS];

    // During a CTRL write, or after one was abandoned, the core may hold
    // either value, so ctrl_other keeps the second one until a read settles it.
    logic [2:0] ctrl;
    logic [2:0] ctrl_other;
    logic [4:0] error;
    logic [4:0] error_unsure;
    logic [4:0] error_events;

    // reads granted with a writeback of their word in the same cycle, by bank
    int forwarded[DATA_BANKS];

    wb_request_t waiting[$];
    int granted_ids[$];
    loader_write_t loader_writes[$];
    int recent_word[$];
    int recent_cycle[$];

    // effects of the current cycle
    bit popped[LINKS];
    word_queue pushes[LINKS];
    bit drained[LINKS];
    bit loaded[LINKS];
    logic [31:0] load_value[LINKS];
    bit bank_written[DATA_BANKS];
    bit thread_written[THREADS];
    int consume_thread[$];
    int consume_entry[$];
    int write_thread[$];
    int write_entry[$];
    logic [31:0] write_value[$];

    function new();
      depth = ENTRIES;
      data = new();
      instr = new();
      for (int link = 0; link < LINKS; link++) begin
        fifo[link] = new();
        pushes[link] = new();
      end
      reset_core(0);
    endfunction

    function void reset_core(int cycle);
      for (int thread = 0; thread < THREADS; thread++)
        for (int entry = 0; entry < ENTRIES; entry++) begin
          itr_value[thread][entry] = '0;
          itr_full[thread][entry] = 0;
          itr_empty[thread][entry] = 0;
        end
      for (int link = 0; link < LINKS; link++) begin
        word_queue inbound;
        inbound = fifo[link];
        inbound.items.delete();
        out_full[link] = 0;
        out_data[link] = '0;
      end
      ctrl = 3'b111;
      ctrl_other = 3'b111;
      error = '0;
      error_unsure = '0;
      error_events = '0;

      // Writes granted just before the reset and loader writes still in the
      // buffer may or may not reach the banks.
      for (int index = 0; index < recent_word.size(); index++)
        if (recent_cycle[index] >= cycle - 6)
          data.forget(recent_word[index], cycle);
      foreach (loader_writes[index]) begin
        if (loader_writes[index].ibank)
          instr.forget(loader_writes[index].index, cycle);
        else
          data.forget(loader_writes[index].index, cycle);
      end
      loader_writes.delete();
      recent_word.delete();
      recent_cycle.delete();
      clear_cycle();
    endfunction

    function void clear_cycle();
      for (int link = 0; link < LINKS; link++) begin
        word_queue arriving;
        arriving = pushes[link];
        arriving.items.delete();
        popped[link] = 0;
        drained[link] = 0;
        loaded[link] = 0;
        load_value[link] = '0;
      end
      for (int bank = 0; bank < DATA_BANKS; bank++)
        bank_written[bank] = 0;
      for (int thread = 0; thread < THREADS; thread++)
        thread_written[thread] = 0;
      granted_ids.delete();
      consume_thread.delete();
      consume_entry.delete();
      write_thread.delete();
      write_entry.delete();
      write_value.delete();
    endfunction

    function void set_error(int index, bit sure);
      if (sure)
        error[index] = 1;
      else
        error_unsure[index] = 1;
      error_events[index] = 1;
    endfunction

    function bit link_may_be_off(int link);
      return !(ctrl[link] && ctrl_other[link]);
    endfunction

    function bit link_is_off(int link);
      return !ctrl[link] && !ctrl_other[link];
    endfunction

    // Writebacks to data words

    function void presented(wb_request_t request);
      target_t target;
      target = decode(request.addr, 0, 0, depth);
      if (target.kind == TARGET_DATA)
        waiting.push_back(request);
    endfunction

    function void drop_waiting(int id);
      for (int index = waiting.size() - 1; index >= 0; index--)
        if (waiting[index].id == id)
          waiting.delete(index);
    endfunction

    function bit awaits_write(int word, int taken);
      foreach (waiting[index])
        if (int'(waiting[index].addr[11:0]) == word && waiting[index].presented <= taken)
          return 1;
      return 0;
    endfunction

    // Operand requests

    function string op_outcome(int lane, op_request_t request, outcome_e outcome, int cycle,
                               output operand_expect_t expect_a, output operand_expect_t expect_b);
      int requester;
      bit same;
      bit must_refuse;
      bit may_refuse;
      target_t target[2];
      bit valid[2];
      bit last_granted[2];
      operand_expect_t expected[2];

      requester = lane + 4 * int'(request.thread);
      same = request.valid_a && request.valid_b && request.addr_a == request.addr_b;
      target[0] = decode(request.addr_a, 1, requester, depth);
      target[1] = decode(request.addr_b, 1, requester, depth);
      valid[0] = request.valid_a;
      valid[1] = request.valid_b && !same;
      expected[0] = '0;
      expected[1] = '0;
      last_granted[0] = 0;
      last_granted[1] = 0;
      expect_a = '0;
      expect_b = '0;

      must_refuse = 0;
      may_refuse = 0;
      for (int operand = 0; operand < 2; operand++) begin
        if (!valid[operand])
          continue;
        if (target[operand].kind == TARGET_ITR && !itr_full[target[operand].thread][target[operand].entry])
          must_refuse = 1;
        if (target[operand].kind == TARGET_MAILBOX) begin
          if (fifo_count(target[operand].link) == 0 || link_is_off(target[operand].link))
            must_refuse = 1;
          else if (link_may_be_off(target[operand].link))
            may_refuse = 1;
        end
      end
      may_refuse |= must_refuse;

      if (outcome == OUTCOME_REFUSED) begin
        if (!may_refuse)
          return "operand request refused although every operand was available";
        for (int operand = 0; operand < 2; operand++) begin
          if (!valid[operand])
            continue;
          if (target[operand].kind == TARGET_ITR && !itr_full[target[operand].thread][target[operand].entry])
            itr_empty[target[operand].thread][target[operand].entry] = 1;
          if (target[operand].kind == TARGET_MAILBOX && link_may_be_off(target[operand].link))
            set_error(ERR_LINK + target[operand].link, link_is_off(target[operand].link));
        end
        return "";
      end

      if (outcome == OUTCOME_CONFLICT) begin
        if (must_refuse)
          return "operand request stalled instead of refused";
        return "";
      end

      if (must_refuse)
        return "operand request completed although an operand had to be refused";

      // A data operand is known to be granted in the completion cycle when it
      // is the only access, or operand b behind a in one bank.
      if (valid[0] && !valid[1])
        last_granted[0] = 1;
      if (valid[1] && !valid[0])
        last_granted[1] = 1;
      if (valid[0] && valid[1] && target[0].kind == TARGET_DATA && target[1].kind == TARGET_DATA &&
          target[0].bank == target[1].bank)
        last_granted[1] = 1;

      for (int operand = 0; operand < 2; operand++) begin
        if (!valid[operand])
          continue;
        expected[operand].check = 1;
        case (target[operand].kind)
          TARGET_DATA: begin
            if (awaits_write(target[operand].word, request.taken))
              return $sformatf("read of word %03h completed ahead of an earlier writeback", target[operand].word);
            expected[operand].from_memory = 1;
            expected[operand].word = target[operand].word;
            data.window(target[operand].word, request.taken, cycle, expected[operand].low, expected[operand].high);
            if (last_granted[operand]) begin
              int position;
              position = data.granted_in(target[operand].word, cycle);
              if (position >= 0) begin
                expected[operand].low = position;
                expected[operand].high = position;
                forwarded[target[operand].bank]++;
              end
            end
          end
          TARGET_ITR: begin
            expected[operand].value = itr_value[target[operand].thread][target[operand].entry];
            consume_thread.push_back(target[operand].thread);
            consume_entry.push_back(target[operand].entry);
          end
          TARGET_MAILBOX: begin
            if (popped[target[operand].link])
              return $sformatf("two pops of link %0d in one cycle", target[operand].link);
            popped[target[operand].link] = 1;
            expected[operand].value = fifo_head(target[operand].link);
          end
          default: begin
            expected[operand].value = '0;
            set_error(ERR_OP_DECODE, 1);
          end
        endcase
      end
      expect_a = expected[0];
      expect_b = same ? expected[0] : expected[1];
      return "";
    endfunction

    // Writebacks

    function string wb_outcome(wb_request_t request, outcome_e outcome, int cycle);
      target_t target;
      bit must_refuse;
      bit may_refuse;

      target = decode(request.addr, 0, 0, depth);
      must_refuse = 0;
      may_refuse = 0;
      if (target.kind == TARGET_ITR && itr_full[target.thread][target.entry])
        must_refuse = 1;
      if (target.kind == TARGET_MAILBOX) begin
        if (out_full[target.link] || link_is_off(target.link))
          must_refuse = 1;
        else if (link_may_be_off(target.link))
          may_refuse = 1;
      end
      may_refuse |= must_refuse;

      if (outcome == OUTCOME_REFUSED) begin
        if (!may_refuse)
          return "writeback refused although its target was free";
        if (target.kind == TARGET_MAILBOX && link_may_be_off(target.link))
          set_error(ERR_LINK + target.link, link_is_off(target.link));
        return "";
      end

      if (outcome == OUTCOME_CONFLICT) begin
        if (must_refuse)
          return "writeback stalled instead of refused";
        return "";
      end

      if (must_refuse)
        return "writeback granted although it had to be refused";
      case (target.kind)
        TARGET_DATA: begin
          if (bank_written[target.bank])
            return $sformatf("two writebacks granted on data bank %0d in one cycle", target.bank);
          bank_written[target.bank] = 1;
          void'(data.write(target.word, {16'b0, request.data}, request.presented, cycle, 0));
          // a read that waits for this writeback may complete from the next cycle
          granted_ids.push_back(request.id);
          recent_word.push_back(target.word);
          recent_cycle.push_back(cycle);
          if (recent_word.size() > 64) begin
            recent_word.pop_front();
            recent_cycle.pop_front();
          end
        end
        TARGET_ITR: begin
          if (thread_written[target.thread])
            return $sformatf("two writebacks granted on thread %0d's registers in one cycle", target.thread);
          thread_written[target.thread] = 1;
          write_thread.push_back(target.thread);
          write_entry.push_back(target.entry);
          write_value.push_back(request.data);
        end
        TARGET_MAILBOX: begin
          if (loaded[target.link])
            return $sformatf("two writebacks granted on link %0d in one cycle", target.link);
          loaded[target.link] = 1;
          load_value[target.link] = request.data;
        end
        default:
          set_error(ERR_WB_DECODE, 1);
      endcase
      return "";
    endfunction

    // Links and loader

    function int fifo_count(int link);
      word_queue inbound;
      inbound = fifo[link];
      return inbound.items.size();
    endfunction

    function logic [31:0] fifo_head(int link);
      word_queue inbound;
      inbound = fifo[link];
      return inbound.items.size() != 0 ? inbound.items[0] : 32'h0;
    endfunction

    function void push(int link, logic [31:0] value);
      word_queue arriving;
      arriving = pushes[link];
      arriving.items.push_back(value);
    endfunction

    function void drain(int link);
      drained[link] = 1;
    endfunction

    function void loader_write(bit ibank, logic [11:0] addr, logic [47:0] value, int cycle);
      loader_write_t write;
      write.ibank = ibank;
      write.taken = cycle;
      if (ibank) begin
        write.index = int'({addr[10:9], addr[11], addr[6:0]});
        write.position = instr.write(write.index, value, NEVER, cycle, 1);
      end else begin
        write.index = int'(addr[11:0]);
        write.position = data.write(write.index, {16'b0, value[31:0]}, NEVER, cycle, 1);
      end
      loader_writes.push_back(write);
    endfunction

    // Loader writes taken before this cycle have landed.
    function void loader_settled(int cutoff);
      for (int index = loader_writes.size() - 1; index >= 0; index--)
        if (loader_writes[index].taken < cutoff) begin
          if (loader_writes[index].ibank)
            instr.settle(loader_writes[index].index, loader_writes[index].position);
          else
            data.settle(loader_writes[index].index, loader_writes[index].position);
          loader_writes.delete(index);
        end
    endfunction

    function void forget_macro(int macro, int cycle);
      if (macro < DATA_BANKS) begin
        for (int word = 0; word < DATA_WORDS; word++)
          if (data_bank(word) == macro)
            data.forget(word, cycle);
      end else begin
        for (int row = 0; row < 256; row++)
          instr.forget((macro - DATA_BANKS) * 256 + row, cycle);
      end
    endfunction

    function void end_cycle();
      foreach (granted_ids[index])
        drop_waiting(granted_ids[index]);
      granted_ids.delete();
      foreach (consume_thread[index]) begin
        itr_full[consume_thread[index]][consume_entry[index]] = 0;
        itr_empty[consume_thread[index]][consume_entry[index]] = 0;
      end
      foreach (write_thread[index]) begin
        itr_full[write_thread[index]][write_entry[index]] = 1;
        itr_value[write_thread[index]][write_entry[index]] = write_value[index];
      end
      for (int link = 0; link < LINKS; link++) begin
        word_queue inbound;
        word_queue arriving;
        inbound = fifo[link];
        arriving = pushes[link];
        if (popped[link])
          inbound.items.delete(0);
        foreach (arriving.items[index])
          inbound.items.push_back(arriving.items[index]);
        if (drained[link])
          out_full[link] = 0;
        if (loaded[link]) begin
          out_full[link] = 1;
          out_data[link] = load_value[link];
        end
      end
      clear_cycle();
    endfunction

    // APB registers in the core domain

    function logic [31:0] register_value(logic [11:0] addr, logic [31:0] status, logic [31:0] status_care,
                                         output logic [31:0] care, output bit listed);
      logic [11:0] offset;
      logic [31:0] value;
      offset = {addr[11:2], 2'b00};
      value = '0;
      care = '1;
      listed = 1;
      if (offset == REG_ID)
        value = ID_VALUE;
      else if (offset == REG_CTRL) begin
        value = {29'b0, ctrl};
        care = ~{29'b0, ctrl ^ ctrl_other};
      end else if (offset == REG_STATUS) begin
        value = status;
        care = status_care;
      end else if (offset == REG_ERROR) begin
        value = {27'b0, error};
        care = ~{27'b0, error_unsure};
      end else if (offset == REG_MBX_STATUS) begin
        for (int link = 0; link < LINKS; link++) begin
          value[link * 4 +: 4] = 4'(fifo_count(link));
          value[16 + link] = out_full[link];
        end
      end else if (offset >= REG_ITR_STATUS && offset < REG_ITR_STATUS + 12'h020) begin
        int thread;
        thread = int'(offset[4:2]);
        for (int entry = 0; entry < depth; entry++) begin
          value[entry] = itr_full[thread][entry];
          value[8 + entry] = itr_empty[thread][entry];
        end
      end else
        listed = 0;
      return value;
    endfunction

    function bit writable(logic [11:0] addr);
      logic [11:0] offset;
      offset = {addr[11:2], 2'b00};
      return offset == REG_CTRL || offset == REG_ERROR;
    endfunction

    // A read of CTRL or ERROR settles the bits that were unsure.
    function void settle_register(logic [11:0] addr, logic [31:0] value);
      logic [11:0] offset;
      offset = {addr[11:2], 2'b00};
      if (offset == REG_CTRL) begin
        ctrl = value[2:0];
        ctrl_other = value[2:0];
      end
      if (offset == REG_ERROR) begin
        error = (error & ~error_unsure) | (value[4:0] & error_unsure);
        error_unsure = '0;
      end
    endfunction
  endclass

endpackage
