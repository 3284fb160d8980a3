-- Operand and writeback pipeline of the tile, cycle by cycle, against a
-- sequential reference kept as ghost state.
-- Left out: the loader, fetch, link enables and error bits, decode errors,
-- lanes 2 and 3, the second thread of a lane, and the capture and return
-- registers after the macro, which only delay the data. A bank is its write
-- command register and its array, and a read takes its word at the edge where
-- a write granted in the same cycle lands. The neighbor offers its words back
-- to back. The processing element presents at most READS operand requests and
-- WRITES writebacks in all, so a run covers every order and timing of those.
-- Two requests with three writebacks take about 17 million states, so make
-- runs them as 2 with 2 and as 1 with 3.

const
  -- size
  BANKS : 1;
  BANK_WORDS : 2;
  FIFO_DEPTH : 1;
  MAILBOX_WORDS : 2;
  READS : 2;
  WRITES : 2;
  -- 5 is enough unless a refused writeback and a bank conflict delay one read
  READ_BOUND : 6;
  WRITE_BOUND : 2;

  -- design rules, each turned off to reproduce a known failing case
  REFIX_AFTER_REFUSAL : true;
  FORWARDING : true;
  ALL_OR_NOTHING : true;

  LANES : 2;
  WORDS : BANKS * BANK_WORDS;
  OWNER_LANE : 0;
  ENTRY_CHOICE : WORDS + 1;
  KEEP_CHOICE : WORDS + 3;

  -- count of a read whose wait is fixed again at the next edge
  REFIX : 3;


type
  lane_t : 0..LANES-1;
  word_t : 0..WORDS-1;
  bank_t : 0..BANKS-1;
  operand_t : 0..1;
  choice_t : 0..KEEP_CHOICE;
  operand_choice_t : 0..KEEP_CHOICE-1;
  write_t : 1..WRITES;
  value_t : 0..WRITES;
  count_t : 0..3;
  age_t : 0..READ_BOUND+1;
  depth_t : 0..FIFO_DEPTH;
  mailbox_word_t : 0..MAILBOX_WORDS;

  kind_t : enum { NONE, DATA, ENTRY, MAILBOX };
  address_t : record
    kind : kind_t;
    word : word_t;
  end;

  op_input_t : record
    valid : boolean;
    operand : array [operand_t] of address_t;
  end;

  wb_input_t : record
    valid : boolean;
    address : address_t;
    data : value_t;
  end;

  op_register_t : record
    valid : boolean;
    operand : array [operand_t] of address_t;
    granted : array [operand_t] of boolean;
    count : array [operand_t] of array [lane_t] of count_t;
    age : age_t;
    -- reference: writebacks the operand must see, and whether a side effect happened
    must_see : array [operand_t] of array [write_t] of boolean;
    effect : boolean;
  end;

  wb_register_t : record
    valid : boolean;
    address : address_t;
    data : value_t;
    age : age_t;
  end;

  shadow_t : record
    valid : boolean;
    after_refusal : boolean;
    address : address_t;
  end;

  write_command_t : record
    valid : boolean;
    word : word_t;
    data : value_t;
  end;

var
  phase : 0..2*LANES-1;

  -- processing element
  op_input : array [lane_t] of op_input_t;
  op_held : array [lane_t] of boolean;
  reads_left : 0..READS;
  wb_input : array [lane_t] of wb_input_t;
  wb_held : array [lane_t] of boolean;
  wb_free_after_refusal : array [lane_t] of boolean;
  writes_left : 0..WRITES;

  -- tile
  op_register : array [lane_t] of op_register_t;
  wb_register : array [lane_t] of wb_register_t;
  shadow : array [lane_t] of shadow_t;
  read_head : lane_t;
  write_head : lane_t;
  memory : array [word_t] of value_t;
  write_command : array [bank_t] of write_command_t;
  entry_full : boolean;
  entry_empty : boolean;
  entry_data : value_t;
  fifo_count : depth_t;
  fifo_word : array [0..FIFO_DEPTH-1] of mailbox_word_t;
  outbound_full : boolean;
  outbound_data : value_t;

  -- neighbor
  words_sent : mailbox_word_t;

  -- sequential reference
  reference_memory : array [word_t] of value_t;
  reference_entry : value_t;
  words_popped : mailbox_word_t;

-- addresses

function address_of(choice : choice_t) : address_t;
var x : address_t;
begin
  x.word := 0;
  if choice = 0 then
    x.kind := NONE;
  elsif choice <= WORDS then
    x.kind := DATA;
    x.word := choice - 1;
  elsif choice = ENTRY_CHOICE then
    x.kind := ENTRY;
  else
    x.kind := MAILBOX;
  endif;
  return x;
end;

function bank_of(w : word_t) : bank_t;
begin
  return w % BANKS;
end;

function data_word(x : address_t; w : word_t) : boolean;
begin
  return x.kind = DATA & x.word = w;
end;

-- read resources: the banks, then the mailbox, then BANKS + 1 for none
function read_resource(x : address_t) : 0..BANKS+1;
begin
  switch x.kind
  case DATA: return bank_of(x.word);
  case MAILBOX: return BANKS;
  endswitch;
  return BANKS + 1;
end;

-- write resources: the banks, the entry's write port, then the link
function write_resource(x : address_t) : 0..BANKS+1;
begin
  switch x.kind
  case DATA: return bank_of(x.word);
  case ENTRY: return BANKS;
  endswitch;
  return BANKS + 1;
end;

function side_effect(x : address_t) : boolean;
begin
  return x.kind = ENTRY | x.kind = MAILBOX;
end;

function position(l : lane_t; head : lane_t) : lane_t;
begin
  return (l + LANES - head) % LANES;
end;

procedure clear_op_register(l : lane_t);
begin
  op_register[l].valid := false;
  undefine op_register[l].operand;
  undefine op_register[l].granted;
  undefine op_register[l].count;
  undefine op_register[l].age;
  undefine op_register[l].must_see;
  undefine op_register[l].effect;
end;

procedure clear_wb_register(l : lane_t);
begin
  wb_register[l].valid := false;
  undefine wb_register[l].address;
  undefine wb_register[l].data;
  undefine wb_register[l].age;
end;

procedure clear_shadow(l : lane_t);
begin
  shadow[l].valid := false;
  shadow[l].after_refusal := false;
  undefine shadow[l].address;
end;

-- the reference drops a writeback once it is granted or withdrawn
procedure forget_writeback(v : value_t);
begin
  for l : lane_t do
    if op_register[l].valid then
      for o : operand_t do
        if !op_register[l].granted[o] & op_register[l].operand[o].kind = DATA then
          op_register[l].must_see[o][v] := false;
        endif;
      end;
    endif;
  end;
end;

startstate
begin
  phase := 0;
  for l : lane_t do
    op_input[l].valid := false;
    undefine op_input[l].operand;
    op_held[l] := false;
    wb_input[l].valid := false;
    undefine wb_input[l].address;
    undefine wb_input[l].data;
    wb_held[l] := false;
    wb_free_after_refusal[l] := false;
    clear_op_register(l);
    clear_wb_register(l);
    clear_shadow(l);
  end;
  reads_left := READS;
  writes_left := WRITES;
  read_head := 0;
  write_head := 0;
  for w : word_t do
    memory[w] := 0;
    reference_memory[w] := 0;
  end;
  for b : bank_t do
    write_command[b].valid := false;
    undefine write_command[b].word;
    undefine write_command[b].data;
  end;
  entry_full := false;
  entry_empty := false;
  undefine entry_data;
  undefine reference_entry;
  fifo_count := 0;
  undefine fifo_word;
  outbound_full := false;
  undefine outbound_data;
  words_sent := 0;
  words_popped := 0;
end;

-- processing element

-- Choice 0 is no request, or holding the inputs when they must be held.
function operands_allowed(l : lane_t; a : choice_t; b : choice_t) : boolean;
begin
  if op_held[l] | (a = 0 & b = 0) then return a = 0 & b = 0; endif;
  if reads_left = 0 then return false; endif;
  return l = OWNER_LANE | (a != ENTRY_CHOICE & b != ENTRY_CHOICE);
end;

function writeback_allowed(l : lane_t; c : choice_t) : boolean;
begin
  if wb_held[l] then return c = 0; endif;
  if c = KEEP_CHOICE then return wb_free_after_refusal[l] & wb_input[l].valid; endif;
  return c = 0 | writes_left > 0;
end;

procedure present_operands(l : lane_t; a : choice_t; b : choice_t);
begin
  if !op_held[l] & (a != 0 | b != 0) then
    op_input[l].valid := true;
    op_input[l].operand[0] := address_of(a);
    op_input[l].operand[1] := address_of(b);
    reads_left := reads_left - 1;
  endif;
end;

-- After a refusal the writeback behind it may be withdrawn, and the
-- reference then stops waiting for it.
procedure present_writeback(l : lane_t; c : choice_t);
begin
  if !wb_held[l] & c != KEEP_CHOICE then
    if wb_free_after_refusal[l] & wb_input[l].valid then
      forget_writeback(wb_input[l].data);
      wb_input[l].valid := false;
      undefine wb_input[l].address;
      undefine wb_input[l].data;
    endif;
    if c != 0 then
      wb_input[l].valid := true;
      wb_input[l].address := address_of(c);
      wb_input[l].data := WRITES - writes_left + 1;
      writes_left := writes_left - 1;
    endif;
  endif;
  wb_free_after_refusal[l] := false;
end;

-- tile, one cycle and the edge that ends it

procedure clock_edge(link_ready : boolean);
var
  wb_refused : array [lane_t] of boolean;
  wb_granted : array [lane_t] of boolean;
  wb_taken : array [lane_t] of boolean;
  op_refused : array [lane_t] of boolean;
  op_complete : array [lane_t] of boolean;
  op_taken : array [lane_t] of boolean;
  needs : array [lane_t] of array [operand_t] of boolean;
  ready : array [lane_t] of array [operand_t] of boolean;
  grant : array [lane_t] of array [operand_t] of boolean;
  all_ready : boolean;
  ahead : lane_t;
  x : address_t;
  value : value_t;
  old_register : array [lane_t] of wb_register_t;
  new_command : array [bank_t] of write_command_t;
  popped : boolean;
  w : word_t;
  entry_was_full : boolean;
  outbound_was_full : boolean;
begin
  entry_was_full := entry_full;
  outbound_was_full := outbound_full;

  -- writeback outcomes, refusal before conflict
  for l : lane_t do
    wb_refused[l] := false;
    wb_granted[l] := false;
    if wb_register[l].valid then
      x := wb_register[l].address;
      wb_refused[l] := (x.kind = ENTRY & entry_full) | (x.kind = MAILBOX & outbound_full);
    endif;
  end;
  for l : lane_t do
    if wb_register[l].valid & !wb_refused[l] then
      wb_granted[l] := true;
      for j : lane_t do
        ahead := (write_head + j) % LANES;
        if j < position(l, write_head) & wb_register[ahead].valid & !wb_refused[ahead]
           & write_resource(wb_register[ahead].address) = write_resource(wb_register[l].address) then
          wb_granted[l] := false;
        endif;
      end;
    endif;
  end;

  -- operand refusal, from registered state only
  for l : lane_t do
    op_refused[l] := false;
    if op_register[l].valid then
      for o : operand_t do
        if !op_register[l].granted[o] then
          x := op_register[l].operand[o];
          if (x.kind = ENTRY & !entry_full) | (x.kind = MAILBOX & fifo_count = 0) then
            op_refused[l] := true;
          endif;
        endif;
      end;
    endif;
    for o : operand_t do
      needs[l][o] := op_register[l].valid & !op_refused[l];
      if needs[l][o] then
        needs[l][o] := !op_register[l].granted[o] & op_register[l].operand[o].kind != NONE;
      endif;
    end;
  end;

  -- operand conflicts: rotating head lane, a before b within a lane, and
  -- reads held behind earlier writebacks to their word
  for l : lane_t do
    for o : operand_t do
      ready[l][o] := needs[l][o];
      if needs[l][o] then
        x := op_register[l].operand[o];
        if read_resource(x) <= BANKS then
          for j : lane_t do
            ahead := (read_head + j) % LANES;
            if j < position(l, read_head) then
              for p : operand_t do
                if needs[ahead][p] then
                  if read_resource(op_register[ahead].operand[p]) = read_resource(x) then
                    ready[l][o] := false;
                  endif;
                endif;
              end;
            endif;
          end;
        endif;
        if o = 1 & needs[l][0] & x.kind = DATA then
          if op_register[l].operand[0].kind = DATA then
            if bank_of(op_register[l].operand[0].word) = bank_of(x.word) then
              ready[l][o] := false;
            endif;
          endif;
        endif;
        if x.kind = DATA then
          for wl : lane_t do
            switch op_register[l].count[o][wl]
            case 0:
            case 1: if !wb_granted[wl] then ready[l][o] := false; endif;
            else ready[l][o] := false;
            endswitch;
          end;
        endif;
      endif;
    end;
  end;

  -- grants, side effects only with every remaining operand
  for l : lane_t do
    all_ready := true;
    for o : operand_t do
      if needs[l][o] & !ready[l][o] then all_ready := false; endif;
    end;
    op_complete[l] := op_register[l].valid & !op_refused[l];
    for o : operand_t do
      grant[l][o] := ready[l][o];
      if ready[l][o] & ALL_OR_NOTHING & side_effect(op_register[l].operand[o]) then
        grant[l][o] := all_ready;
      endif;
      if op_register[l].valid & !op_refused[l] then
        if !op_register[l].granted[o] & !grant[l][o] & op_register[l].operand[o].kind != NONE then
          op_complete[l] := false;
        endif;
      endif;
    end;
  end;

  -- reference writes of this cycle, ahead of the reads that see them
  for l : lane_t do
    if wb_granted[l] then
      x := wb_register[l].address;
      if x.kind = DATA then
        reference_memory[x.word] := wb_register[l].data;
      elsif x.kind = ENTRY then
        assert isundefined(reference_entry) "entry overwritten";
      endif;
      forget_writeback(wb_register[l].data);
    endif;
  end;

  -- granted reads against the reference
  popped := false;
  for l : lane_t do
    for o : operand_t do
      if grant[l][o] then
        x := op_register[l].operand[o];
        switch x.kind
        case DATA:
          for v : write_t do
            assert !op_register[l].must_see[o][v] "read does not see an earlier writeback";
          end;
          -- word at the sample edge
          value := memory[x.word];
          if write_command[bank_of(x.word)].valid then
            if write_command[bank_of(x.word)].word = x.word then
              value := write_command[bank_of(x.word)].data;
            endif;
          endif;
          if FORWARDING then
            for wl : lane_t do
              if wb_granted[wl] then
                if data_word(wb_register[wl].address, x.word) then
                  value := wb_register[wl].data;
                endif;
              endif;
            end;
          endif;
          assert value = reference_memory[x.word] "read returns a stale word";
          undefine op_register[l].count[o];
          undefine op_register[l].must_see[o];
        case ENTRY:
          assert entry_full "entry read granted while not full";
          assert entry_data = reference_entry "entry read returns the wrong value";
          undefine reference_entry;
          entry_full := false;
          entry_empty := false;
          undefine entry_data;
          op_register[l].effect := true;
        case MAILBOX:
          assert !popped "two pops in one cycle";
          assert fifo_count > 0 "pop of an empty FIFO";
          assert fifo_word[0] = words_popped + 1 "mailbox word out of order";
          words_popped := words_popped + 1;
          for i : 0..FIFO_DEPTH-1 do
            if i + 1 < fifo_count then
              fifo_word[i] := fifo_word[i + 1];
            endif;
          end;
          fifo_count := fifo_count - 1;
          undefine fifo_word[fifo_count];
          popped := true;
          op_register[l].effect := true;
        endswitch;
        op_register[l].granted[o] := true;
      endif;
    end;
  end;

  -- refused requests change nothing but the empty bit
  for l : lane_t do
    if op_refused[l] then
      assert !op_register[l].effect "refused request had a side effect";
      for o : operand_t do
        if op_register[l].operand[o].kind = ENTRY & !entry_was_full then
          entry_empty := true;
        endif;
      end;
    endif;
  end;

  -- writeback effects
  for b : bank_t do
    new_command[b].valid := false;
    undefine new_command[b].word;
    undefine new_command[b].data;
  end;
  for l : lane_t do
    if wb_granted[l] then
      x := wb_register[l].address;
      switch x.kind
      case DATA:
        assert !new_command[bank_of(x.word)].valid "two writes to one bank";
        new_command[bank_of(x.word)].valid := true;
        new_command[bank_of(x.word)].word := x.word;
        new_command[bank_of(x.word)].data := wb_register[l].data;
      case ENTRY:
        assert !entry_full "write to a full entry";
        entry_full := true;
        entry_data := wb_register[l].data;
        reference_entry := wb_register[l].data;
      case MAILBOX:
        assert !outbound_full "outbound register overwritten";
        outbound_full := true;
        outbound_data := wb_register[l].data;
      endswitch;
    endif;
  end;

  -- banks: last cycle's write lands, this cycle's is registered
  for b : bank_t do
    if write_command[b].valid then
      memory[write_command[b].word] := write_command[b].data;
    endif;
    write_command[b] := new_command[b];
  end;

  -- link: the outbound word leaves at a ready edge, and the FIFO takes a word
  -- if it had room at the start of the cycle
  if outbound_was_full & link_ready then
    outbound_full := false;
    undefine outbound_data;
  endif;
  if words_sent < MAILBOX_WORDS & fifo_count + (popped ? 1 : 0) < FIFO_DEPTH then
    words_sent := words_sent + 1;
    fifo_word[fifo_count] := words_sent;
    fifo_count := fifo_count + 1;
  endif;

  -- rotate priorities
  if !op_register[read_head].valid | op_complete[read_head] | op_refused[read_head] then
    read_head := (read_head + 1) % LANES;
  endif;
  if !wb_register[write_head].valid | wb_granted[write_head] | wb_refused[write_head] then
    write_head := (write_head + 1) % LANES;
  endif;

  -- writeback registers and shadows
  for l : lane_t do
    old_register[l] := wb_register[l];
    wb_taken[l] := !wb_register[l].valid | wb_granted[l];
    if wb_granted[l] | wb_refused[l] then
      clear_wb_register(l);
    elsif wb_register[l].valid then
      wb_register[l].age := wb_register[l].age + 1;
    endif;
    clear_shadow(l);
    if wb_input[l].valid then
      if wb_taken[l] then
        wb_register[l].valid := true;
        wb_register[l].address := wb_input[l].address;
        wb_register[l].data := wb_input[l].data;
        wb_register[l].age := 1;
      else
        shadow[l].valid := true;
        shadow[l].after_refusal := wb_refused[l];
        shadow[l].address := wb_input[l].address;
      endif;
    endif;
    wb_held[l] := wb_input[l].valid & !wb_taken[l] & !wb_refused[l];
    wb_free_after_refusal[l] := wb_refused[l];
    if !wb_held[l] & !wb_free_after_refusal[l] then
      wb_input[l].valid := false;
      undefine wb_input[l].address;
      undefine wb_input[l].data;
    endif;
  end;

  -- Counts of reads already in their registers. A writeback held behind one
  -- that is refused may be withdrawn, so the wait against that lane is fixed
  -- again from what its register takes at the next edge. Counting grants
  -- alone leaves such a read waiting for a write that never comes.
  for l : lane_t do
    if op_register[l].valid & !op_complete[l] & !op_refused[l] then
      for o : operand_t do
        if !op_register[l].granted[o] & op_register[l].operand[o].kind = DATA then
          w := op_register[l].operand[o].word;
          for wl : lane_t do
            if op_register[l].count[o][wl] = REFIX then
              if wb_register[wl].valid & data_word(wb_register[wl].address, w) then
                op_register[l].count[o][wl] := 1;
              else
                op_register[l].count[o][wl] := 0;
              endif;
            elsif op_register[l].count[o][wl] > 0 then
              if wb_granted[wl] then
                op_register[l].count[o][wl] := op_register[l].count[o][wl] - 1;
              elsif wb_refused[wl] & REFIX_AFTER_REFUSAL then
                op_register[l].count[o][wl] := REFIX;
              endif;
            endif;
          end;
        endif;
      end;
    endif;
  end;

  -- operand registers
  for l : lane_t do
    op_taken[l] := !op_register[l].valid | op_complete[l];
    if op_complete[l] | op_refused[l] then
      clear_op_register(l);
    elsif op_register[l].valid then
      op_register[l].age := op_register[l].age + 1;
    endif;
    if op_input[l].valid & op_taken[l] then
      op_register[l].valid := true;
      op_register[l].operand := op_input[l].operand;

      -- a and b with one address are one access, returned on both
      if op_input[l].operand[0].kind = op_input[l].operand[1].kind
         & op_input[l].operand[0].word = op_input[l].operand[1].word then
        op_register[l].operand[1].kind := NONE;
        op_register[l].operand[1].word := 0;
      endif;

      op_register[l].age := 1;
      op_register[l].effect := false;
      for o : operand_t do
        op_register[l].granted[o] := op_register[l].operand[o].kind = NONE;
        x := op_register[l].operand[o];
        if x.kind = DATA then
          for wl : lane_t do
            -- wait fixed in the first cycle from the register and the shadow
            if shadow[wl].valid & data_word(shadow[wl].address, x.word) then
              if shadow[wl].after_refusal & REFIX_AFTER_REFUSAL then
                op_register[l].count[o][wl] := REFIX;
              else
                op_register[l].count[o][wl] := 2;
              endif;
            elsif wb_register[wl].valid & data_word(wb_register[wl].address, x.word) then
              op_register[l].count[o][wl] := 1;
            else
              op_register[l].count[o][wl] := 0;
            endif;
          end;

          -- reference: every writeback to the word presented up to now and not granted
          for v : write_t do
            op_register[l].must_see[o][v] := false;
          end;
          for wl : lane_t do
            if old_register[wl].valid & !wb_granted[wl] then
              if data_word(old_register[wl].address, x.word) then
                op_register[l].must_see[o][old_register[wl].data] := true;
              endif;
            endif;
            if wb_input[wl].valid & data_word(wb_input[wl].address, x.word) then
              op_register[l].must_see[o][wb_input[wl].data] := true;
            endif;
          end;
        else
          undefine op_register[l].count[o];
          undefine op_register[l].must_see[o];
        endif;
      end;
    endif;
    op_held[l] := op_input[l].valid & !op_taken[l] & !op_refused[l];
    if !op_held[l] then
      op_input[l].valid := false;
      undefine op_input[l].operand;
    endif;
  end;
end;

-- one cycle: each lane presents its operands and its writeback, then the edge

ruleset l : lane_t; a : operand_choice_t; b : operand_choice_t do
  rule "PE presents operands"
    phase = 2 * l & operands_allowed(l, a, b)
  ==>
  begin
    present_operands(l, a, b);
    phase := phase + 1;
  end;
end;

ruleset l : lane_t; c : choice_t do
  rule "PE presents a writeback"
    phase = 2 * l + 1 & l < LANES - 1 & writeback_allowed(l, c)
  ==>
  begin
    present_writeback(l, c);
    phase := phase + 1;
  end;
end;

-- The neighbor takes the outbound word at any edge it likes.
ruleset c : choice_t; ready : boolean do
  rule "last lane presents a writeback, and the clock edge"
    phase = 2 * LANES - 1 & writeback_allowed(LANES - 1, c)
  ==>
  begin
    present_writeback(LANES - 1, c);
    clock_edge(ready);
    phase := 0;
  end;
end;

-- properties

invariant "every operand request completes or is refused within the bound"
  forall l : lane_t do
    op_register[l].valid -> op_register[l].age <= READ_BOUND
  endforall;

invariant "every writeback is granted or refused within the bound"
  forall l : lane_t do
    wb_register[l].valid -> wb_register[l].age <= WRITE_BOUND
  endforall;

invariant "mailbox words are popped once, in order"
  words_popped + fifo_count = words_sent;

invariant "entry holds the reference value"
  entry_full = !isundefined(reference_entry)
  & (entry_full -> entry_data = reference_entry);
