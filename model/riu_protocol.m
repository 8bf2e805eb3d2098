-- SIZES
const
  BANKS : 2;
  IDS : 2;
  QUEUE_DEPTH : 2;
  PORT_DEPTH : 4;
  REQUESTS : 4;
  VALUES : 4;
  WRITE_VALUE : 2;

  -- The dispatch frees a write id as soon as its own copy of the release
  -- arrives, without waiting for the banks. Off in the checked model.
  FAULT_EARLY_FREE : false;

type
  bank_t : 0..BANKS-1;
  id_t : 0..IDS-1;
  line_t : 0..2;                 -- lines 0 and 1 on page 0, line 2 on page 1
  page_t : 0..1;
  half_t : 0..1;
  counter_t : 0..3;
  value_t : 0..VALUES-1;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_slot_t : 0..QUEUE_DEPTH-1;
  port_count_t : 0..PORT_DEPTH;
  port_slot_t : 0..PORT_DEPTH-1;
  budget_t : 0..REQUESTS;

  op_t : enum { INC, POLL, PAGE_WRITE };
  port_op_t : enum { FILL, WRITE_BACK, PORT_WRITE };
  id_set_t : array [id_t] of boolean;
  word_t : array [half_t] of value_t;

  request_t : record
    op : op_t;
    counter : counter_t;
    id : id_t;                   -- page write
    value : value_t;             -- poll, the value it must return
    wait : id_set_t;
    ahead : id_set_t;            -- ghost, page writes to the page not yet acknowledged
  end;

  entry_t : record
    valid : boolean;
    page : page_t;
  end;

  store_t : record
    valid : boolean;
    line : line_t;
    dirty : boolean;
    data : word_t;
  end;

  port_message_t : record
    op : port_op_t;
    line : line_t;
    half : half_t;
    data : word_t;
    id : id_t;
  end;

  fill_t : record
    valid : boolean;
    line : line_t;
    data : word_t;
  end;

  bank_state_t : record
    queue : array [queue_slot_t] of request_t;
    count : queue_count_t;
    pending : array [id_t] of entry_t;
    store : store_t;             -- the one index that the modelled lines share
    missing : boolean;           -- fill requested, not yet returned
    sent : id_set_t;             -- page writes on the cache port, not yet acknowledged
  end;

  slice_state_t : record
    port : array [port_slot_t] of port_message_t;
    count : port_count_t;
    fill : fill_t;
    ack : id_set_t;
  end;

  release_t : record
    to_bank : array [bank_t] of boolean;
    to_dispatch : boolean;
  end;

var
  bank : array [bank_t] of bank_state_t;
  slice : array [bank_t] of slice_state_t;
  memory : array [line_t] of word_t;
  release : array [id_t] of release_t;
  free : id_set_t;
  budget : budget_t;

  -- ghost state
  expected : array [counter_t] of value_t;
  live : id_set_t;
  live_page : array [id_t] of page_t;

-- ADDRESS MAP
function line_of(c : counter_t) : line_t;
begin
  if c <= 1 then return 0; end;
  if c = 2 then return 1; end;
  return 2;
end;

function half_of(c : counter_t) : half_t;
begin
  if c = 1 then return 1; end;
  return 0;
end;

function page_of(l : line_t) : page_t;
begin
  if l = 2 then return 1; end;
  return 0;
end;

function bank_of(l : line_t) : bank_t;
begin
  if l = 1 then return 1; end;
  return 0;
end;

function empty(s : id_set_t) : boolean;
begin
  return forall w : id_t do !s[w] end;
end;

-- QUEUES
procedure push_request(b : bank_t; r : request_t);
begin
  assert bank[b].count < QUEUE_DEPTH "bank queue overrun";
  bank[b].queue[bank[b].count] := r;
  bank[b].count := bank[b].count + 1;
end;

procedure pop_request(b : bank_t);
begin
  for i : queue_slot_t do
    if i < QUEUE_DEPTH - 1 then
      bank[b].queue[i] := bank[b].queue[i + 1];
    end;
  end;
  undefine bank[b].queue[QUEUE_DEPTH - 1];
  bank[b].count := bank[b].count - 1;
end;

procedure push_port(b : bank_t; m : port_message_t);
begin
  assert slice[b].count < PORT_DEPTH "cache port overrun";
  slice[b].port[slice[b].count] := m;
  slice[b].count := slice[b].count + 1;
end;

procedure pop_port(b : bank_t);
begin
  for i : port_slot_t do
    if i < PORT_DEPTH - 1 then
      slice[b].port[i] := slice[b].port[i + 1];
    end;
  end;
  undefine slice[b].port[PORT_DEPTH - 1];
  slice[b].count := slice[b].count - 1;
end;

-- GHOST ORDER
procedure write_done(w : id_t);
begin
  live[w] := false;
  undefine live_page[w];
  for b : bank_t do
    for i : queue_slot_t do
      if i < bank[b].count then
        bank[b].queue[i].ahead[w] := false;
      end;
    end;
  end;
end;

procedure send_release(w : id_t);
begin
  assert !release[w].to_dispatch & forall d : bank_t do !release[w].to_bank[d] end
    "second release of a write id in flight";
  for d : bank_t do
    release[w].to_bank[d] := true;
  end;
  release[w].to_dispatch := true;
end;

function quiescent() : boolean;
begin
  return forall b : bank_t do
           bank[b].count = 0 & !bank[b].missing & empty(bank[b].sent)
           & slice[b].count = 0 & !slice[b].fill.valid & empty(slice[b].ack)
         end
         & forall w : id_t do
             !release[w].to_dispatch & forall d : bank_t do !release[w].to_bank[d] end
           end;
end;

function value_of(c : counter_t) : value_t;
var
  b : bank_t;
begin
  b := bank_of(line_of(c));
  if bank[b].store.valid & bank[b].store.line = line_of(c) then
    return bank[b].store.data[half_of(c)];
  end;
  return memory[line_of(c)][half_of(c)];
end;

startstate "reset"
begin
  undefine bank;
  undefine slice;
  for b : bank_t do
    bank[b].count := 0;
    for w : id_t do
      bank[b].pending[w].valid := false;
      bank[b].sent[w] := false;
    end;
    bank[b].store.valid := false;
    bank[b].missing := false;
    slice[b].count := 0;
    slice[b].fill.valid := false;
    for w : id_t do
      slice[b].ack[w] := false;
    end;
  end;
  for l : line_t do
    for h : half_t do
      memory[l][h] := 0;
    end;
  end;
  for w : id_t do
    release[w].to_dispatch := false;
    for d : bank_t do
      release[w].to_bank[d] := false;
    end;
    free[w] := true;
    live[w] := false;
  end;
  undefine live_page;
  for c : counter_t do
    expected[c] := 0;
  end;
  budget := REQUESTS;
end;

-- DISPATCH
-- The lanes never stall and reach every bank with the same latency, so a
-- request is written into the queues of all its banks in one step.
ruleset c : counter_t; op : op_t do
  rule "dispatch increment or poll"
    op != PAGE_WRITE & budget > 0 & bank[bank_of(line_of(c))].count < QUEUE_DEPTH
  ==>
  var
    b : bank_t;
    r : request_t;
  begin
    b := bank_of(line_of(c));
    undefine r;
    r.op := op;
    r.counter := c;
    for w : id_t do
      r.wait[w] := bank[b].pending[w].valid & bank[b].pending[w].page = page_of(line_of(c));
      r.ahead[w] := live[w] & live_page[w] = page_of(line_of(c));
    end;
    if op = INC then
      expected[c] := (expected[c] + 1) % VALUES;
    else
      r.value := expected[c];
    end;
    push_request(b, r);
    budget := budget - 1;
  end;
end;

ruleset c : counter_t; w : id_t do
  rule "dispatch page write"
    free[w] & budget > 0 & bank[bank_of(line_of(c))].count < QUEUE_DEPTH
  ==>
  var
    r : request_t;
  begin
    for b : bank_t do
      if bank[b].pending[w].valid then
        error "page write arrives at a valid pending entry";
      end;
      bank[b].pending[w].valid := true;
      bank[b].pending[w].page := page_of(line_of(c));
    end;

    undefine r;
    r.op := PAGE_WRITE;
    r.counter := c;
    r.id := w;
    for v : id_t do
      r.wait[v] := false;
      r.ahead[v] := false;
    end;
    push_request(bank_of(line_of(c)), r);

    assert !live[w] "write id reused before its write was acknowledged";
    free[w] := false;
    live[w] := true;
    live_page[w] := page_of(line_of(c));
    expected[c] := WRITE_VALUE;
    budget := budget - 1;
  end;
end;

-- BANK HEAD
ruleset b : bank_t do
  rule "bank serves queue head"
    bank[b].count > 0 & !bank[b].missing
    & (bank[b].queue[0].op != INC | empty(bank[b].queue[0].wait))
  ==>
  var
    r : request_t;
    l : line_t;
    h : half_t;
    m : port_message_t;
  begin
    r := bank[b].queue[0];
    l := line_of(r.counter);
    h := half_of(r.counter);

    if bank[b].store.valid & bank[b].store.line = l then
      -- hit
      if r.op = INC then
        assert empty(r.ahead) "increment applied before an earlier page write was acknowledged";
        bank[b].store.data[h] := (bank[b].store.data[h] + 1) % VALUES;
        bank[b].store.dirty := true;
      elsif r.op = POLL then
        assert bank[b].store.data[h] = r.value "poll returned a wrong value";
      else
        bank[b].store.data[h] := WRITE_VALUE;
        bank[b].store.dirty := true;
        write_done(r.id);
        send_release(r.id);
      end;
      pop_request(b);

    elsif r.op = PAGE_WRITE then
      -- page write miss goes around the store
      undefine m;
      m.op := PORT_WRITE;
      m.line := l;
      m.half := h;
      m.id := r.id;
      push_port(b, m);
      bank[b].sent[r.id] := true;
      pop_request(b);

    else
      -- miss, write back a dirty victim, then fill
      if bank[b].store.valid & bank[b].store.dirty then
        undefine m;
        m.op := WRITE_BACK;
        m.line := bank[b].store.line;
        m.data := bank[b].store.data;
        push_port(b, m);
      end;
      undefine m;
      m.op := FILL;
      m.line := l;
      push_port(b, m);
      undefine bank[b].store;
      bank[b].store.valid := false;
      bank[b].missing := true;
    end;
  end;
end;

-- CACHE SLICE
-- The slice serves its port in order, which the plan requires for one line.
ruleset b : bank_t do
  rule "slice serves port"
    slice[b].count > 0
  ==>
  var
    m : port_message_t;
  begin
    m := slice[b].port[0];
    if m.op = WRITE_BACK then
      memory[m.line] := m.data;
    elsif m.op = FILL then
      assert !slice[b].fill.valid "second fill outstanding";
      slice[b].fill.valid := true;
      slice[b].fill.line := m.line;
      slice[b].fill.data := memory[m.line];
    else
      memory[m.line][m.half] := WRITE_VALUE;
      assert !slice[b].ack[m.id] "second acknowledge outstanding";
      slice[b].ack[m.id] := true;
    end;
    pop_port(b);
  end;
end;

-- CACHE RESPONSES
ruleset b : bank_t do
  rule "bank takes fill"
    slice[b].fill.valid
  ==>
  begin
    if !bank[b].missing then
      error "fill that the bank did not request";
    end;
    bank[b].store.valid := true;
    bank[b].store.line := slice[b].fill.line;
    bank[b].store.dirty := false;
    bank[b].store.data := slice[b].fill.data;
    bank[b].missing := false;
    undefine slice[b].fill;
    slice[b].fill.valid := false;
  end;
end;

ruleset b : bank_t; w : id_t do
  rule "bank takes acknowledge"
    slice[b].ack[w]
  ==>
  begin
    if !bank[b].sent[w] then
      error "acknowledge for a write id that the bank did not send";
    end;
    slice[b].ack[w] := false;
    bank[b].sent[w] := false;
    write_done(w);
    send_release(w);
  end;
end;

-- RELEASES
ruleset w : id_t; d : bank_t do
  rule "release reaches bank"
    release[w].to_bank[d]
  ==>
  begin
    if !bank[d].pending[w].valid then
      error "release of a pending entry that is not valid";
    end;
    bank[d].pending[w].valid := false;
    undefine bank[d].pending[w].page;
    for i : queue_slot_t do
      if i < bank[d].count then
        bank[d].queue[i].wait[w] := false;
      end;
    end;
    release[w].to_bank[d] := false;
  end;
end;

ruleset w : id_t do
  rule "release reaches dispatch"
    release[w].to_dispatch
    & (FAULT_EARLY_FREE | forall d : bank_t do !release[w].to_bank[d] end)
  ==>
  begin
    if free[w] then
      error "release of a write id that is free";
    end;
    free[w] := true;
    release[w].to_dispatch := false;
  end;
end;

rule "idle"
  quiescent() & budget = 0
==>
begin
end;

-- PROPERTIES
invariant "every wait bit names a valid entry"
  forall b : bank_t do forall i : queue_slot_t do forall w : id_t do
    i < bank[b].count -> (bank[b].queue[i].wait[w] -> bank[b].pending[w].valid)
  end end end;

invariant "every increment applied exactly once"
  quiescent() -> forall c : counter_t do value_of(c) = expected[c] end;

invariant "idle unit has every write id free"
  quiescent() -> forall w : id_t do free[w] & !live[w] end;

cover "dirty line evicted"
  exists b : bank_t do exists i : port_slot_t do
    i < slice[b].count & slice[b].port[i].op = WRITE_BACK
  end end;

liveness "unit drains" quiescent();
