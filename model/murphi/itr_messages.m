-- Inter-thread register handshake and mailboxes at message level.
-- Left out: data words and banks, the stages between a grant and its reply,
-- link enables and error bits, decode errors other than a read of another
-- thread's entry, and all but three threads on two lanes. A thread has one
-- request out at a time. Each tile cycle is one atomic step, and threads and
-- neighbors act between cycles, in any order.

const
  -- size and case
  ENTRIES : 2;
  MAILBOXES : 1;
  FIFO_DEPTH : 2;

  -- design rules, each flipped to reproduce a known failing case
  SHARED_HEAD : true;
  REFERENCE_WRITE_RULE : false;
  ENTRY_PORT_CONFLICT : true;

  THREADS : 3;
  OWNERS : 2;
  LANES : 2;
  PROGRAM_LENGTH : 5;
  MAX_WORDS : 3;
  MAX_VALUE : 8;

type
  thread_t : 0..THREADS-1;
  owner_t : 0..OWNERS-1;
  lane_t : 0..LANES-1;
  entry_t : 0..ENTRIES-1;
  link_t : 0..MAILBOXES-1;
  pc_t : 0..PROGRAM_LENGTH;
  value_t : 0..MAX_VALUE;
  word_count_t : 0..MAX_WORDS;
  depth_t : 0..FIFO_DEPTH;

  target_kind_t : enum { NOTHING, ITR, MBX };
  target_t : record
    kind : target_kind_t;
    owner : owner_t;
    entry : entry_t;
    link : link_t;
  end;

  op_kind_t : enum { READ, WRITE, FINISHED };
  op_t : record
    kind : op_kind_t;
    a : target_t;
    b : target_t;
    data : value_t;
  end;

  itr_entry_t : record
    full : boolean;
    empty : boolean;
    data : value_t;
  end;

  fifo_t : record
    count : depth_t;
    word : array [0..FIFO_DEPTH-1] of value_t;
  end;

  outbound_t : record
    full : boolean;
    data : value_t;
  end;

  op_register_t : record
    valid : boolean;
    thread : thread_t;
    a : target_t;
    b : target_t;
  end;

  wb_register_t : record
    valid : boolean;
    thread : thread_t;
    target : target_t;
    data : value_t;
  end;

  op_reply_kind_t : enum { NO_OP_REPLY, OP_DATA, OP_REFUSED };
  op_reply_t : record
    kind : op_reply_kind_t;
    a : value_t;
    b : value_t;
  end;

  wb_reply_kind_t : enum { NO_WB_REPLY, WB_ACK, WB_REFUSED };
  wb_reply_t : record
    kind : wb_reply_kind_t;
  end;

var
  pc : array [thread_t] of pc_t;
  waiting : array [thread_t] of boolean;

  itr : array [owner_t] of array [entry_t] of itr_entry_t;
  fifo : array [link_t] of fifo_t;
  sent : array [link_t] of word_count_t;
  outbound : array [link_t] of outbound_t;

  op_register : array [lane_t] of op_register_t;
  wb_register : array [lane_t] of wb_register_t;
  op_reply : array [thread_t] of op_reply_t;
  wb_reply : array [thread_t] of wb_reply_t;

  read_head : lane_t;
  write_head : lane_t;
  link_pointer : array [link_t] of lane_t;

  -- reference state
  accepted : array [value_t] of boolean;
  consumed : array [value_t] of boolean;
  popped : array [link_t] of word_count_t;
  delivered : array [value_t] of boolean;
  word_delivered : array [link_t] of array [1..MAX_WORDS] of boolean;
  out_accepted : array [value_t] of boolean;
  out_delivered : array [value_t] of boolean;

-- program tables

function nothing() : target_t;
var x : target_t;
begin
  x.kind := NOTHING;
  x.owner := 0;
  x.entry := 0;
  x.link := 0;
  return x;
end;

function entry(owner : owner_t; index : entry_t) : target_t;
var x : target_t;
begin
  x := nothing();
  x.kind := ITR;
  x.owner := owner;
  x.entry := index;
  return x;
end;

function mailbox(link : link_t) : target_t;
var x : target_t;
begin
  x := nothing();
  x.kind := MBX;
  x.link := link;
  return x;
end;

function read_op(a : target_t; b : target_t) : op_t;
var op : op_t;
begin
  op.kind := READ;
  op.a := a;
  op.b := b;
  op.data := 0;
  return op;
end;

function write_op(target : target_t; data : value_t) : op_t;
var op : op_t;
begin
  op.kind := WRITE;
  op.a := target;
  op.b := nothing();
  op.data := data;
  return op;
end;

function finished() : op_t;
var op : op_t;
begin
  op.kind := FINISHED;
  op.a := nothing();
  op.b := nothing();
  op.data := 0;
  return op;
end;

-- Thread 2 stands for thread 4, the second thread of lane 0.
function lane_of(t : thread_t) : lane_t;
begin
  if t = 1 then return 1; else return 0; endif;
end;

function words_sent_by(m : link_t) : word_count_t;
begin
  if MAILBOXES = 1 then return 2; endif;
  if m = 0 then return 3; else return 2; endif;
end;

-- Threads 0 and 1 exchange through each other's entries, and thread 2 is a
-- second writer on entry 0 of thread 0. Thread 0 pairs a pop with its own
-- entry in one request, and thread 1 reads an entry of thread 0, which is a
-- decode error that returns 0.
function exchange_program(t : thread_t; p : pc_t) : op_t;
begin
  switch t
  case 0:
    switch p
    case 0: return write_op(entry(1, 0), 1);
    case 1: return read_op(mailbox(0), entry(0, 0));
    case 2: return read_op(entry(0, 0), nothing());
    case 3: if ENTRIES = 2 then return read_op(entry(0, 1), nothing()); endif;
    endswitch;
  case 1:
    switch p
    case 0: return write_op(entry(0, 0), 2);
    case 1: return read_op(entry(1, 0), entry(1, 0));
    case 2: return read_op(entry(0, 0), nothing());
    case 3: return read_op(mailbox(0), mailbox(0));
    case 4: return write_op(mailbox(0), 7);
    endswitch;
  case 2:
    switch p
    case 0: return write_op(entry(0, 0), 3);
    case 1:
      if ENTRIES = 2 then
        return write_op(entry(0, 1), 4);
      else
        return write_op(mailbox(0), 8);
      endif;
    case 2: if ENTRIES = 2 then return write_op(mailbox(0), 8); endif;
    endswitch;
  endswitch;
  return finished();
end;

-- Lanes 0 and 1 each need both mailboxes in one request, in opposite
-- operand order, and thread 2 pops the first mailbox alone.
function crossed_program(t : thread_t; p : pc_t) : op_t;
begin
  if MAILBOXES = 2 then
    switch t
    case 0: if p = 0 then return read_op(mailbox(0), mailbox(1)); endif;
    case 1: if p = 0 then return read_op(mailbox(1), mailbox(0)); endif;
    case 2: if p = 0 then return read_op(mailbox(0), nothing()); endif;
    endswitch;
  endif;
  return finished();
end;

function program(t : thread_t; p : pc_t) : op_t;
begin
  if MAILBOXES = 1 then
    return exchange_program(t, p);
  else
    return crossed_program(t, p);
  endif;
end;

function current_kind(t : thread_t) : op_kind_t;
var op : op_t;
begin
  op := program(t, pc[t]);
  return op.kind;
end;

-- tile decisions

function same_target(x : target_t; y : target_t) : boolean;
begin
  return x.kind = y.kind & x.owner = y.owner & x.entry = y.entry & x.link = y.link;
end;

function owner_read(t : thread_t; x : target_t) : boolean;
begin
  return x.kind = ITR & x.owner = t;
end;

function operand_refused(t : thread_t; x : target_t) : boolean;
begin
  if owner_read(t, x) then return !itr[x.owner][x.entry].full; endif;
  if x.kind = MBX then return fifo[x.link].count = 0; endif;
  return false;
end;

function needs_link(l : lane_t; m : link_t) : boolean;
begin
  return op_register[l].valid
       & ((op_register[l].a.kind = MBX & op_register[l].a.link = m)
        | (op_register[l].b.kind = MBX & op_register[l].b.link = m));
end;

function write_refused(x : target_t) : boolean;
var e : itr_entry_t;
begin
  switch x.kind
  case ITR:
    e := itr[x.owner][x.entry];
    if REFERENCE_WRITE_RULE then return e.full | !e.empty; endif;
    return e.full;
  case MBX:
    return outbound[x.link].full;
  endswitch;
  return false;
end;

function write_resource_clash(x : target_t; y : target_t) : boolean;
begin
  if x.kind = ITR & y.kind = ITR then
    if ENTRY_PORT_CONFLICT then return x.owner = y.owner; endif;
    return false;
  endif;
  return x.kind = MBX & y.kind = MBX & x.link = y.link;
end;

procedure consume(t : thread_t; x : target_t; var value : value_t);
var v : value_t;
begin
  switch x.kind
  case ITR:
    if owner_read(t, x) then
      assert itr[x.owner][x.entry].full "consume of an entry that is not full";
      v := itr[x.owner][x.entry].data;
      assert accepted[v] "consumed value was never accepted";
      assert !consumed[v] "value delivered twice";
      consumed[v] := true;
      itr[x.owner][x.entry].full := false;
      itr[x.owner][x.entry].empty := false;
      undefine itr[x.owner][x.entry].data;
      value := v;
    else
      value := 0;
    endif;
  case MBX:
    assert fifo[x.link].count > 0 "pop of an empty FIFO";
    v := fifo[x.link].word[0];
    assert v = popped[x.link] + 1 "mailbox words out of order";
    popped[x.link] := popped[x.link] + 1;
    for i : 0..FIFO_DEPTH-2 do
      if i + 1 < fifo[x.link].count then
        fifo[x.link].word[i] := fifo[x.link].word[i + 1];
      endif;
    end;
    fifo[x.link].count := fifo[x.link].count - 1;
    undefine fifo[x.link].word[fifo[x.link].count];
    value := v;
  else
    value := 0;
  endswitch;
end;

procedure send_op_reply(t : thread_t; kind : op_reply_kind_t; a : value_t; b : value_t);
begin
  assert op_reply[t].kind = NO_OP_REPLY "operand reply overwrites an unread reply";
  op_reply[t].kind := kind;
  if kind = OP_DATA then
    op_reply[t].a := a;
    op_reply[t].b := b;
  endif;
end;

procedure send_wb_reply(t : thread_t; kind : wb_reply_kind_t);
begin
  assert wb_reply[t].kind = NO_WB_REPLY "writeback reply overwrites an unread reply";
  wb_reply[t].kind := kind;
end;

procedure check_delivery(t : thread_t; x : target_t; value : value_t);
begin
  if owner_read(t, x) then
    assert !delivered[value] "entry value reaches a thread twice";
    delivered[value] := true;
  elsif x.kind = MBX then
    assert !word_delivered[x.link][value] "mailbox word reaches a thread twice";
    word_delivered[x.link][value] := true;
  endif;
end;

startstate
begin
  for t : thread_t do
    pc[t] := 0;
    waiting[t] := false;
    op_reply[t].kind := NO_OP_REPLY;
    undefine op_reply[t].a;
    undefine op_reply[t].b;
    wb_reply[t].kind := NO_WB_REPLY;
  end;
  for o : owner_t do
    for e : entry_t do
      itr[o][e].full := false;
      itr[o][e].empty := false;
      undefine itr[o][e].data;
    end;
  end;
  for m : link_t do
    fifo[m].count := 0;
    undefine fifo[m].word;
    sent[m] := 0;
    popped[m] := 0;
    for w : 1..MAX_WORDS do word_delivered[m][w] := false; end;
    outbound[m].full := false;
    undefine outbound[m].data;
    link_pointer[m] := 0;
  end;
  for l : lane_t do
    op_register[l].valid := false;
    undefine op_register[l].thread;
    undefine op_register[l].a;
    undefine op_register[l].b;
    wb_register[l].valid := false;
    undefine wb_register[l].thread;
    undefine wb_register[l].target;
    undefine wb_register[l].data;
  end;
  read_head := 0;
  write_head := 0;
  for v : value_t do
    accepted[v] := false;
    consumed[v] := false;
    delivered[v] := false;
    out_accepted[v] := false;
    out_delivered[v] := false;
  end;
end;

-- threads

ruleset t : thread_t do

  rule "thread presents a request"
    !waiting[t] & current_kind(t) != FINISHED
    & (current_kind(t) = READ -> !op_register[lane_of(t)].valid)
    & (current_kind(t) = WRITE -> !wb_register[lane_of(t)].valid)
  ==>
  var op : op_t;
  begin
    op := program(t, pc[t]);
    if op.kind = READ then
      op_register[lane_of(t)].valid := true;
      op_register[lane_of(t)].thread := t;
      op_register[lane_of(t)].a := op.a;
      op_register[lane_of(t)].b := op.b;
    else
      wb_register[lane_of(t)].valid := true;
      wb_register[lane_of(t)].thread := t;
      wb_register[lane_of(t)].target := op.a;
      wb_register[lane_of(t)].data := op.data;
    endif;
    waiting[t] := true;
  end;

  rule "thread takes an operand reply"
    op_reply[t].kind != NO_OP_REPLY
  ==>
  var op : op_t;
  begin
    op := program(t, pc[t]);
    if !waiting[t] | op.kind != READ then
      error "operand reply that the thread does not expect";
    endif;
    if op_reply[t].kind = OP_DATA then
      if same_target(op.a, op.b) then
        assert op_reply[t].a = op_reply[t].b "aliased operands differ";
      endif;
      if op.a.kind = ITR & op.a.owner != t then
        assert op_reply[t].a = 0 "read of another thread's entry returned data";
      endif;
      check_delivery(t, op.a, op_reply[t].a);
      if !same_target(op.a, op.b) then
        check_delivery(t, op.b, op_reply[t].b);
      endif;
      pc[t] := pc[t] + 1;
    endif;
    waiting[t] := false;
    op_reply[t].kind := NO_OP_REPLY;
    undefine op_reply[t].a;
    undefine op_reply[t].b;
  end;

  rule "thread takes a writeback reply"
    wb_reply[t].kind != NO_WB_REPLY
  ==>
  begin
    if !waiting[t] | current_kind(t) != WRITE then
      error "writeback reply that the thread does not expect";
    endif;
    if wb_reply[t].kind = WB_ACK then
      pc[t] := pc[t] + 1;
    endif;
    waiting[t] := false;
    wb_reply[t].kind := NO_WB_REPLY;
  end;

  liveness "every thread can finish its work" current_kind(t) = FINISHED;

end;

-- neighbors

ruleset m : link_t do

  rule "neighbor sends a word"
    sent[m] < words_sent_by(m) & fifo[m].count < FIFO_DEPTH
  ==>
  begin
    sent[m] := sent[m] + 1;
    fifo[m].word[fifo[m].count] := sent[m];
    fifo[m].count := fifo[m].count + 1;
  end;

  rule "neighbor takes the outbound word"
    outbound[m].full
  ==>
  begin
    assert out_accepted[outbound[m].data] & !out_delivered[outbound[m].data]
      "outbound word delivered twice or never accepted";
    out_delivered[outbound[m].data] := true;
    outbound[m].full := false;
    undefine outbound[m].data;
  end;

end;

-- tile, one cycle

rule "tile cycle"
  exists l : lane_t do op_register[l].valid | wb_register[l].valid endexists
==>
var
  wb_refused : array [lane_t] of boolean;
  wb_granted : array [lane_t] of boolean;
  op_refused : array [lane_t] of boolean;
  op_granted : array [lane_t] of boolean;
  wins : boolean;
  lane : lane_t;
  ahead : lane_t;
  value_a : value_t;
  value_b : value_t;
  head_done : boolean;
begin
  -- writeback outcomes
  for l : lane_t do
    wb_refused[l] := wb_register[l].valid & write_refused(wb_register[l].target);
    wb_granted[l] := false;
  end;
  for k : lane_t do
    lane := (write_head + k) % LANES;
    if wb_register[lane].valid & !wb_refused[lane] then
      wins := true;
      for j : lane_t do
        if j < k then
          ahead := (write_head + j) % LANES;
          if wb_register[ahead].valid & !wb_refused[ahead]
             & write_resource_clash(wb_register[ahead].target, wb_register[lane].target) then
            wins := false;
          endif;
        endif;
      end;
      wb_granted[lane] := wins;
    endif;
  end;

  -- operand outcomes, refusal before conflict
  for l : lane_t do
    op_refused[l] := op_register[l].valid
      & (operand_refused(op_register[l].thread, op_register[l].a)
       | operand_refused(op_register[l].thread, op_register[l].b));
    op_granted[l] := false;
  end;
  for l : lane_t do
    if op_register[l].valid & !op_refused[l] then
      wins := true;
      for m : link_t do
        if needs_link(l, m) then
          if SHARED_HEAD then
            for j : lane_t do
              ahead := (read_head + j) % LANES;
              if ahead != l & (j < (l + LANES - read_head) % LANES)
                 & !op_refused[ahead] & needs_link(ahead, m) then
                wins := false;
              endif;
            end;
          else
            for j : lane_t do
              ahead := (link_pointer[m] + j) % LANES;
              if ahead != l & (j < (l + LANES - link_pointer[m]) % LANES)
                 & !op_refused[ahead] & needs_link(ahead, m) then
                wins := false;
              endif;
            end;
          endif;
        endif;
      end;
      op_granted[l] := wins;
    endif;
  end;

  -- rotate priorities
  head_done := !op_register[read_head].valid | op_granted[read_head] | op_refused[read_head];
  if head_done then read_head := (read_head + 1) % LANES; endif;
  for m : link_t do
    if op_granted[link_pointer[m]] & needs_link(link_pointer[m], m) then
      link_pointer[m] := (link_pointer[m] + 1) % LANES;
    endif;
  end;
  head_done := !wb_register[write_head].valid | wb_granted[write_head] | wb_refused[write_head];
  if head_done then write_head := (write_head + 1) % LANES; endif;

  -- operand effects
  for l : lane_t do
    if op_refused[l] then
      for e : entry_t do
        if owner_read(op_register[l].thread, op_register[l].a) & op_register[l].a.entry = e
           & !itr[op_register[l].a.owner][e].full then
          itr[op_register[l].a.owner][e].empty := true;
        endif;
        if owner_read(op_register[l].thread, op_register[l].b) & op_register[l].b.entry = e
           & !itr[op_register[l].b.owner][e].full then
          itr[op_register[l].b.owner][e].empty := true;
        endif;
      end;
      send_op_reply(op_register[l].thread, OP_REFUSED, 0, 0);
    elsif op_granted[l] then
      consume(op_register[l].thread, op_register[l].a, value_a);
      if same_target(op_register[l].a, op_register[l].b) then
        value_b := value_a;
      else
        consume(op_register[l].thread, op_register[l].b, value_b);
      endif;
      send_op_reply(op_register[l].thread, OP_DATA, value_a, value_b);
    endif;
    if op_refused[l] | op_granted[l] then
      op_register[l].valid := false;
      undefine op_register[l].thread;
      undefine op_register[l].a;
      undefine op_register[l].b;
    endif;
  end;

  -- writeback effects
  for l : lane_t do
    if wb_granted[l] then
      switch wb_register[l].target.kind
      case ITR:
        if itr[wb_register[l].target.owner][wb_register[l].target.entry].full then
          error "accepted write overwrites a value that was not consumed";
        endif;
        itr[wb_register[l].target.owner][wb_register[l].target.entry].full := true;
        itr[wb_register[l].target.owner][wb_register[l].target.entry].data := wb_register[l].data;
        accepted[wb_register[l].data] := true;
      case MBX:
        assert !outbound[wb_register[l].target.link].full "outbound register overwritten";
        outbound[wb_register[l].target.link].full := true;
        outbound[wb_register[l].target.link].data := wb_register[l].data;
        out_accepted[wb_register[l].data] := true;
      endswitch;
      send_wb_reply(wb_register[l].thread, WB_ACK);
    elsif wb_refused[l] then
      send_wb_reply(wb_register[l].thread, WB_REFUSED);
    endif;
    if wb_granted[l] | wb_refused[l] then
      wb_register[l].valid := false;
      undefine wb_register[l].thread;
      undefine wb_register[l].target;
      undefine wb_register[l].data;
    endif;
  end;
end;

-- The final state has nothing left to do, and this rule keeps it from being
-- reported as stuck.
rule "all work done"
  forall t : thread_t do current_kind(t) = FINISHED & !waiting[t] endforall
==>
begin
end;

-- properties

invariant "an accepted value waits in its entry until consumed"
  forall v : value_t do
    (accepted[v] & !consumed[v]) ->
      exists o : owner_t do exists e : entry_t do
        itr[o][e].full & itr[o][e].data = v
      endexists endexists
  endforall;

invariant "entry data only while full"
  forall o : owner_t do forall e : entry_t do
    itr[o][e].full = !isundefined(itr[o][e].data)
  endforall endforall;

invariant "every word sent is popped once, in order"
  forall m : link_t do
    popped[m] + fifo[m].count = sent[m]
  endforall;

invariant "finished threads leave nothing behind"
  (forall t : thread_t do current_kind(t) = FINISHED endforall)
  -> forall v : value_t do
         (accepted[v] -> delivered[v])
     endforall
   & forall m : link_t do forall w : 1..MAX_WORDS do
       (w <= words_sent_by(m)) -> word_delivered[m][w]
     endforall endforall;
