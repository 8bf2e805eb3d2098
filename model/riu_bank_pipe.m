-- SIZES
const
  BANKS : 2;
  IDS : 2;
  LANES : 2;
  QUEUE_DEPTH : 2;
  PORT_DEPTH : 4;
  REQUESTS : 3;
  VALUES : 4;
  WRITE_VALUE : 2;
  CHOICES : 13;                  -- empty, or one of three operations to one of four counters

  -- Fault switches, off in the checked model. The first lets an arrival
  -- compare against an entry that a release clears in the same cycle. The
  -- second matches the forwarding on the counter instead of the word. The
  -- third forwards the data word but not the tag word.
  FAULT_UNMASKED_ARRIVAL : false;
  FAULT_COUNTER_FORWARD : false;
  FAULT_TAG_NOT_FORWARDED : false;

type
  bank_t : 0..BANKS-1;
  id_t : 0..IDS-1;
  lane_t : 0..LANES-1;
  line_t : 0..2;                 -- lines 0 and 1 on page 0, line 2 on page 1
  page_t : 0..1;
  half_t : 0..1;
  counter_t : 0..3;
  value_t : 0..VALUES-1;
  choice_t : 0..CHOICES-1;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_slot_t : 0..QUEUE_DEPTH-1;
  port_count_t : 0..PORT_DEPTH;
  port_slot_t : 0..PORT_DEPTH-1;
  budget_t : 0..REQUESTS;

  op_t : enum { INC, POLL, PAGE_WRITE };
  port_op_t : enum { FILL, WRITE_BACK, PORT_WRITE };
  response_op_t : enum { FILL_BEAT, ACK };
  miss_phase_t : enum { IDLE, VICTIM_READ, SEND_WRITE_BACK, SEND_FILL, FILL_WAIT, FILL_WRITE, REISSUE };
  id_set_t : array [id_t] of boolean;
  word_t : array [half_t] of value_t;

  operation_t : record
    valid : boolean;
    op : op_t;
    counter : counter_t;
    id : id_t;                   -- page write
    value : value_t;             -- ghost, the value a poll must return
    ahead : id_set_t;            -- ghost, page writes to the page not yet acknowledged
  end;

  queue_entry_t : record
    operation : operation_t;
    wait : id_set_t;
  end;

  tag_word_t : record
    valid : boolean;
    line : line_t;
    dirty : boolean;
  end;

  stage_t : record
    operation : operation_t;
    match : boolean;             -- older operation to the same word not yet written
    word : word_t;
    tag : tag_word_t;
  end;

  written_t : record
    valid : boolean;
    word : word_t;
    tag : tag_word_t;
  end;

  miss_t : record
    phase : miss_phase_t;
    operation : operation_t;
    victim : tag_word_t;         -- tag register
    buffer : word_t;             -- write-back buffer, then fill buffer
  end;

  entry_t : record
    valid : boolean;
    page : page_t;
  end;

  release_t : record
    valid : boolean;
    id : id_t;
  end;

  port_message_t : record
    op : port_op_t;
    line : line_t;
    half : half_t;
    word : word_t;
    id : id_t;
  end;

  response_t : record
    valid : boolean;
    op : response_op_t;
    id : id_t;
    word : word_t;
  end;

  bank_state_t : record
    queue : array [queue_slot_t] of queue_entry_t;
    count : queue_count_t;
    pending : array [id_t] of entry_t;
    tag : tag_word_t;            -- tag array at the shared index
    data : word_t;               -- data array 0 at the shared index
    read : stage_t;              -- arrays read this cycle
    data_register : stage_t;
    sum : stage_t;               -- written to the arrays in the next odd cycle
    written : written_t;         -- word and tag written last cycle, forwarding source
    miss : miss_t;
    sent : id_set_t;             -- page writes on the cache port, not yet acknowledged
    releases : id_set_t;         -- releases waiting for the release register
    release_out : release_t;
  end;

  slice_state_t : record
    port : array [port_slot_t] of port_message_t;
    count : port_count_t;
    response : response_t;
  end;

  lane_array_t : array [lane_t] of operation_t;

var
  odd : boolean;
  dispatch_lane : lane_array_t;
  station_lane : lane_array_t;
  input_lane : lane_array_t;     -- bank input registers, same contents at every bank
  release_station : array [bank_t] of release_t;
  release_pin : array [bank_t] of release_t;
  bank : array [bank_t] of bank_state_t;
  slice : array [bank_t] of slice_state_t;
  memory : array [line_t] of word_t;
  free : id_set_t;
  budget : budget_t;
  room : array [bank_t] of queue_count_t;   -- derived from the state, for cheap guards
  free_count : 0..IDS;                       -- derived from the state, for cheap guards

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

function choice_op(x : choice_t) : op_t;
begin
  if x <= 4 then return INC; end;
  if x <= 8 then return POLL; end;
  return PAGE_WRITE;
end;

function choice_counter(x : choice_t) : counter_t;
begin
  return (x - 1) % 4;
end;

function choice_bank(x : choice_t) : bank_t;
begin
  return ((x - 1) % 4 = 2 ? 1 : 0);
end;

-- An operation writes the arrays when it hits and is an increment or a page write.
function writes(s : stage_t) : boolean;
begin
  return s.operation.valid & s.operation.op != POLL
         & s.tag.valid & s.tag.line = line_of(s.operation.counter);
end;

function misses(s : stage_t) : boolean;
begin
  return s.operation.valid
         & !(s.tag.valid & s.tag.line = line_of(s.operation.counter));
end;

function owner(o : operation_t) : bank_t;
begin
  return bank_of(line_of(o.counter));
end;

-- Every modelled counter sits in data array 0 at line index 0.
function same_word(a : counter_t; b : counter_t) : boolean;
begin
  if FAULT_COUNTER_FORWARD then
    return a = b;
  end;
  return true;
end;

-- Queue entries that the dispatch has spent credit on for bank b. Credit is
-- taken as returned in the cycle that the queue entry frees, which allows
-- more traffic than the real credit loop.
function queued(b : bank_t) : 0..8;
var
  n : 0..8;
begin
  n := bank[b].count;
  for l : lane_t do
    if dispatch_lane[l].valid & owner(dispatch_lane[l]) = b then n := n + 1; end;
    if station_lane[l].valid & owner(station_lane[l]) = b then n := n + 1; end;
    if input_lane[l].valid & owner(input_lane[l]) = b then n := n + 1; end;
  end;
  return n;
end;

function allowed(first : choice_t; second : choice_t) : boolean;
var
  requests : 0..2;
  writes_wanted : 0..2;
  wanted : array [bank_t] of 0..2;
begin
  if first = 0 then
    return second = 0;
  end;
  for b : bank_t do
    wanted[b] := 0;
  end;
  requests := 1;
  writes_wanted := (first > 8 ? 1 : 0);
  wanted[choice_bank(first)] := 1;
  if second != 0 then
    requests := 2;
    if second > 8 then writes_wanted := writes_wanted + 1; end;
    wanted[choice_bank(second)] := wanted[choice_bank(second)] + 1;
  end;
  return requests <= budget & writes_wanted <= free_count
         & forall b : bank_t do wanted[b] <= room[b] end;
end;

procedure update_guards();
var
  n : 0..IDS;
begin
  for b : bank_t do
    room[b] := QUEUE_DEPTH - queued(b);
  end;
  n := 0;
  for w : id_t do
    if free[w] then n := n + 1; end;
  end;
  free_count := n;
end;

-- IDLE VALUES
procedure clear_operation(var o : operation_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.operation.valid := false;
end;

procedure clear_release(var r : release_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_miss(var m : miss_t);
begin
  undefine m;
  m.phase := IDLE;
end;

-- GHOST ORDER
procedure clear_ahead_of(var o : operation_t; w : id_t);
begin
  if o.valid then
    o.ahead[w] := false;
  end;
end;

procedure write_done(w : id_t);
begin
  live[w] := false;
  undefine live_page[w];
  for l : lane_t do
    clear_ahead_of(dispatch_lane[l], w);
    clear_ahead_of(station_lane[l], w);
    clear_ahead_of(input_lane[l], w);
  end;
  for b : bank_t do
    for i : queue_slot_t do
      if i < bank[b].count then
        bank[b].queue[i].operation.ahead[w] := false;
      end;
    end;
    clear_ahead_of(bank[b].read.operation, w);
    clear_ahead_of(bank[b].data_register.operation, w);
    clear_ahead_of(bank[b].sum.operation, w);
    if bank[b].miss.phase != IDLE then
      bank[b].miss.operation.ahead[w] := false;
    end;
  end;
end;

-- QUEUES
procedure push_request(b : bank_t; o : operation_t; wait : id_set_t);
begin
  assert bank[b].count < QUEUE_DEPTH "bank queue overrun";
  bank[b].queue[bank[b].count].operation := o;
  bank[b].queue[bank[b].count].wait := wait;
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

function quiescent() : boolean;
begin
  return forall l : lane_t do
           !dispatch_lane[l].valid & !station_lane[l].valid & !input_lane[l].valid
         end
         & forall b : bank_t do
             bank[b].count = 0 & !bank[b].read.operation.valid
             & !bank[b].data_register.operation.valid & !bank[b].sum.operation.valid
             & !bank[b].written.valid & bank[b].miss.phase = IDLE
             & empty(bank[b].sent) & empty(bank[b].releases) & !bank[b].release_out.valid
             & !release_station[b].valid & !release_pin[b].valid
             & slice[b].count = 0 & !slice[b].response.valid
           end;
end;

-- Nothing changes on an idle edge. The cycle parity is dropped in such a
-- state, and the next dispatch may start in either parity. An idle edge is
-- not offered, so a stuck queue with no more requests to come shows up as a
-- deadlock.
function frozen() : boolean;
begin
  return forall l : lane_t do
           !dispatch_lane[l].valid & !station_lane[l].valid & !input_lane[l].valid
         end
         & forall b : bank_t do
             !bank[b].read.operation.valid & !bank[b].data_register.operation.valid
             & !bank[b].sum.operation.valid & !bank[b].written.valid
             & bank[b].miss.phase = IDLE
             & empty(bank[b].releases) & !bank[b].release_out.valid
             & !release_station[b].valid & !release_pin[b].valid
             & slice[b].count = 0 & !slice[b].response.valid
             & (bank[b].count = 0
                | (bank[b].queue[0].operation.op = INC & !empty(bank[b].queue[0].wait)))
           end;
end;

function value_of(c : counter_t) : value_t;
var
  b : bank_t;
begin
  b := bank_of(line_of(c));
  if bank[b].tag.valid & bank[b].tag.line = line_of(c) then
    return bank[b].data[half_of(c)];
  end;
  return memory[line_of(c)][half_of(c)];
end;

startstate "reset"
begin
  undefine bank;
  undefine slice;
  undefine odd;
  for l : lane_t do
    clear_operation(dispatch_lane[l]);
    clear_operation(station_lane[l]);
    clear_operation(input_lane[l]);
  end;
  for b : bank_t do
    clear_release(release_station[b]);
    clear_release(release_pin[b]);
    bank[b].count := 0;
    for w : id_t do
      bank[b].pending[w].valid := false;
      bank[b].sent[w] := false;
      bank[b].releases[w] := false;
    end;
    bank[b].tag.valid := false;
    clear_stage(bank[b].read);
    clear_stage(bank[b].data_register);
    clear_stage(bank[b].sum);
    bank[b].written.valid := false;
    clear_miss(bank[b].miss);
    clear_release(bank[b].release_out);
    slice[b].count := 0;
    undefine slice[b].response;
    slice[b].response.valid := false;
  end;
  for l : line_t do
    for h : half_t do
      memory[l][h] := 0;
    end;
  end;
  for w : id_t do
    free[w] := true;
    live[w] := false;
  end;
  undefine live_page;
  for c : counter_t do
    expected[c] := 0;
  end;
  budget := REQUESTS;
  update_guards();
end;

-- CLOCK EDGE
-- Every register takes its next value from the state before the edge. The
-- rule updates the stages from the write end back to the queue, and keeps
-- small copies where a value is still needed after its register has moved.
ruleset start_odd : boolean; first : choice_t; second : choice_t; serve0 : boolean; serve1 : boolean do
  rule "clock"
    (isundefined(odd) | !start_odd)
    & (serve0 -> slice[0].count > 0) & (serve1 -> slice[1].count > 0)
    & (first != 0 | !frozen())
    & allowed(first, second)
  ==>
  var
    released : id_set_t;
    done : id_set_t;
    pending : array [id_t] of entry_t;
    head_wait : id_set_t;
    data_register : stage_t;
    phase : miss_phase_t;
    array_data : word_t;
    array_tag : tag_word_t;
    sent_port : boolean;
    o : operation_t;
    s : stage_t;
    m : port_message_t;
    wait : id_set_t;
    w : id_t;
    h : half_t;
    x : choice_t;
  begin
    if isundefined(odd) then
      odd := start_odd;
    end;

    -- releases at the dispatch and the banks
    for v : id_t do
      released[v] := false;
      done[v] := false;
    end;
    for r : bank_t do
      if release_pin[r].valid then
        w := release_pin[r].id;
        released[w] := true;
        if free[w] then
          error "release of a free write id";
        end;
        free[w] := true;
      end;
    end;

    -- release path through the top
    for r : bank_t do
      release_pin[r] := release_station[r];
      release_station[r] := bank[r].release_out;
      clear_release(bank[r].release_out);
      for v : id_t do
        if bank[r].releases[v] & !bank[r].release_out.valid then
          bank[r].release_out.valid := true;
          bank[r].release_out.id := v;
          bank[r].releases[v] := false;
        end;
      end;
    end;

    for b : bank_t do
      -- The issue sees the head's wait set as it stood before this edge's
      -- releases, because the wait bits are registered.
      pending := bank[b].pending;
      if bank[b].count > 0 then
        head_wait := bank[b].queue[0].wait;
      end;
      for v : id_t do
        if released[v] then
          if !bank[b].pending[v].valid then
            error "release of a pending entry that is not valid";
          end;
          bank[b].pending[v].valid := false;
          undefine bank[b].pending[v].page;
          for i : queue_slot_t do
            if i < bank[b].count then
              bank[b].queue[i].wait[v] := false;
            end;
          end;
        end;
      end;

      sent_port := false;
      phase := bank[b].miss.phase;
      array_data := bank[b].data;
      array_tag := bank[b].tag;
      data_register := bank[b].data_register;

      -- cache responses
      if slice[b].response.valid then
        if slice[b].response.op = FILL_BEAT then
          if phase != FILL_WAIT then
            error "fill beat that the bank did not request";
          end;
          bank[b].miss.buffer := slice[b].response.word;
          bank[b].miss.phase := FILL_WRITE;
        else
          w := slice[b].response.id;
          if !bank[b].sent[w] then
            error "acknowledge for a write id that the bank did not send";
          end;
          bank[b].sent[w] := false;
          bank[b].releases[w] := true;
          done[w] := true;
        end;
      end;

      -- cache slice, in order on its port
      undefine slice[b].response;
      slice[b].response.valid := false;
      if (b = 0 ? serve0 : serve1) then
        m := slice[b].port[0];
        pop_port(b);
        if m.op = WRITE_BACK then
          memory[m.line] := m.word;
        elsif m.op = FILL then
          slice[b].response.valid := true;
          slice[b].response.op := FILL_BEAT;
          slice[b].response.word := memory[m.line];
        else
          memory[m.line][m.half] := WRITE_VALUE;
          slice[b].response.valid := true;
          slice[b].response.op := ACK;
          slice[b].response.id := m.id;
        end;
      end;

      if odd then
        -- write cycle
        undefine bank[b].written;
        bank[b].written.valid := false;
        if bank[b].sum.operation.valid then
          bank[b].data := bank[b].sum.word;
          bank[b].tag := bank[b].sum.tag;
          bank[b].written.valid := true;
          bank[b].written.word := bank[b].sum.word;
          bank[b].written.tag := bank[b].sum.tag;
          if bank[b].sum.operation.op = PAGE_WRITE then
            bank[b].releases[bank[b].sum.operation.id] := true;
            done[bank[b].sum.operation.id] := true;
          end;
          clear_stage(bank[b].sum);
        end;

        -- fill written in the write slot
        if phase = FILL_WRITE then
          assert !bank[b].written.valid "fill write collides with a pipeline write";
          bank[b].data := bank[b].miss.buffer;
          bank[b].tag.valid := true;
          bank[b].tag.line := line_of(bank[b].miss.operation.counter);
          bank[b].tag.dirty := false;
          bank[b].miss.phase := REISSUE;
          undefine bank[b].miss.buffer;
        end;

        -- read stage into the data register
        if bank[b].read.operation.valid then
          bank[b].data_register := bank[b].read;
          bank[b].data_register.word := array_data;
          bank[b].data_register.tag := array_tag;
          clear_stage(bank[b].read);
        end;

      else
        -- add stage with forwarding of the data and tag word
        if data_register.operation.valid then
          s := data_register;
          if s.match then
            assert bank[b].written.valid "forwarding from an operation that did not write";
            s.word := bank[b].written.word;
            if !FAULT_TAG_NOT_FORWARDED then
              s.tag := bank[b].written.tag;
            end;
          end;
          o := s.operation;
          h := half_of(o.counter);
          if !misses(s) then
            if o.op = INC then
              assert empty(o.ahead) "increment applied before an earlier page write was acknowledged";
              s.word[h] := (s.word[h] + 1) % VALUES;
              s.tag.dirty := true;
              s.match := false;
              bank[b].sum := s;
            elsif o.op = PAGE_WRITE then
              s.word[h] := WRITE_VALUE;
              s.tag.dirty := true;
              s.match := false;
              bank[b].sum := s;
            else
              assert s.word[h] = o.value "poll returned a wrong value";
            end;
          elsif o.op = PAGE_WRITE then
            undefine m;
            m.op := PORT_WRITE;
            m.line := line_of(o.counter);
            m.half := h;
            m.id := o.id;
            push_port(b, m);
            sent_port := true;
            bank[b].sent[o.id] := true;
          else
            bank[b].miss.operation := o;
            bank[b].miss.victim := s.tag;
            if s.tag.valid & s.tag.dirty then
              bank[b].miss.phase := VICTIM_READ;
            else
              bank[b].miss.phase := SEND_FILL;
            end;
          end;
          clear_stage(bank[b].data_register);
        end;
        undefine bank[b].written;
        bank[b].written.valid := false;

        -- issue in the read slot
        if phase = REISSUE then
          bank[b].read.operation := bank[b].miss.operation;
          bank[b].read.match := false;
          clear_miss(bank[b].miss);
        elsif phase = VICTIM_READ then
          bank[b].miss.buffer := array_data;
          bank[b].miss.phase := SEND_WRITE_BACK;
        elsif phase = IDLE
              & !(misses(data_register) & data_register.operation.op != PAGE_WRITE)
              & bank[b].count > 0
              & (bank[b].queue[0].operation.op != INC | empty(head_wait)) then
          o := bank[b].queue[0].operation;
          bank[b].read.operation := o;
          bank[b].read.match := writes(data_register)
                                & same_word(data_register.operation.counter, o.counter);
          pop_request(b);
        end;
      end;

      -- miss handler requests on the cache port
      if phase = SEND_WRITE_BACK then
        assert !sent_port "two cache requests in one cycle";
        undefine m;
        m.op := WRITE_BACK;
        m.line := bank[b].miss.victim.line;
        m.word := bank[b].miss.buffer;
        push_port(b, m);
        bank[b].miss.phase := SEND_FILL;
        undefine bank[b].miss.buffer;
      elsif phase = SEND_FILL then
        assert !sent_port "two cache requests in one cycle";
        undefine m;
        m.op := FILL;
        m.line := line_of(bank[b].miss.operation.counter);
        push_port(b, m);
        bank[b].miss.phase := FILL_WAIT;
      end;

      -- arrivals into the queue and the pending table
      for l : lane_t do
        if input_lane[l].valid then
          o := input_lane[l];
          if o.op = PAGE_WRITE then
            if bank[b].pending[o.id].valid then
              error "page write arrives at a valid pending entry";
            end;
            bank[b].pending[o.id].valid := true;
            bank[b].pending[o.id].page := page_of(line_of(o.counter));
            if owner(o) = b then
              for v : id_t do
                wait[v] := false;
              end;
              push_request(b, o, wait);
            end;
          elsif owner(o) = b then
            -- A release in this cycle masks the compare. An older page write
            -- in lane 0 of this cycle is compared as well.
            for v : id_t do
              wait[v] := o.op = INC
                         & ((pending[v].valid
                             & pending[v].page = page_of(line_of(o.counter))
                             & (FAULT_UNMASKED_ARRIVAL | !released[v]))
                            | (l = 1 & input_lane[0].valid & input_lane[0].op = PAGE_WRITE
                               & input_lane[0].id = v
                               & page_of(line_of(input_lane[0].counter)) = page_of(line_of(o.counter))));
            end;
            push_request(b, o, wait);
          end;
        end;
      end;
    end;

    -- lanes towards the banks
    input_lane := station_lane;
    station_lane := dispatch_lane;

    -- dispatch, taking the lowest free write ids
    for l : lane_t do
      clear_operation(dispatch_lane[l]);
      x := (l = 0 ? first : second);
      if x != 0 then
        o := dispatch_lane[l];
        o.valid := true;
        o.op := choice_op(x);
        o.counter := choice_counter(x);
        for v : id_t do
          o.ahead[v] := live[v] & live_page[v] = page_of(line_of(o.counter));
        end;
        if o.op = INC then
          expected[o.counter] := (expected[o.counter] + 1) % VALUES;
        elsif o.op = POLL then
          o.value := expected[o.counter];
        else
          -- an id freed at this edge is not yet seen by the dispatch
          w := 0;
          while !(free[w] & !released[w]) do
            w := w + 1;
          end;
          assert !live[w] "write id reused before its write was acknowledged";
          free[w] := false;
          live[w] := true;
          live_page[w] := page_of(line_of(o.counter));
          o.id := w;
          expected[o.counter] := WRITE_VALUE;
        end;
        dispatch_lane[l] := o;
        budget := budget - 1;
      end;
    end;

    -- A write counts as acknowledged at the end of the edge, after the
    -- registers have moved, so that no stale copy of an operation survives.
    for v : id_t do
      if done[v] then
        write_done(v);
      end;
    end;

    update_guards();
    odd := !odd;
    if frozen() then
      undefine odd;
    end;
  end;
end;

rule "idle"
  quiescent() & budget = 0
==>
begin
end;

-- PROPERTIES
invariant "every wait bit names a valid entry"
  forall b : bank_t do forall i : queue_slot_t do forall v : id_t do
    i < bank[b].count -> (bank[b].queue[i].wait[v] -> bank[b].pending[v].valid)
  end end end;

invariant "every increment applied exactly once"
  quiescent() -> forall c : counter_t do value_of(c) = expected[c] end;

invariant "idle unit has every write id free"
  quiescent() -> forall v : id_t do free[v] & !live[v] end;

cover "dirty line written back"
  exists b : bank_t do bank[b].miss.phase = SEND_WRITE_BACK end;

cover "word forwarded to the other counter"
  exists b : bank_t do
    bank[b].data_register.operation.valid & bank[b].data_register.match
    & bank[b].data_register.operation.counter = 1 & bank[b].written.valid
    & bank[b].written.word[0] != bank[b].data_register.word[0]
  end;

cover "release meets an arrival that it matches"
  exists b : bank_t do exists l : lane_t do exists r : bank_t do
    input_lane[l].valid & input_lane[l].op = INC & owner(input_lane[l]) = b
    & release_pin[r].valid
    & bank[b].pending[release_pin[r].id].valid
    & bank[b].pending[release_pin[r].id].page = page_of(line_of(input_lane[l].counter))
  end end end;
